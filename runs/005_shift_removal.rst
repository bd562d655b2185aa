.. ---------------------------------------------------------------------------
.. 005_shift_removal.rst  First sign-off timing of the routed layout
.. ---------------------------------------------------------------------------

==========================================
Run 005: Removal in Shift, Scan Mode Slew
==========================================

1. Cause
========

The first final layout, with the ECO stage judging the functional mode alone,
failed two sign-off checks (``--only slack,electrical,clocks``)::

    fail removal/shift/ss_100C_1v60: -0.24931 ns (at least 0), reg_rst_n to u_clock_control.u_reg_reset_sync.sync_stage1$_DFF_PN0_/RESET_B; 4 of 1868 endpoints miss
    fail slew/func/ss_100C_1v60: 7 pins over; worst _050356_/A 1.072 ns (at most 0.75)

The functional constraints take the hold check off every reset input, so the
flow never repairs the removal checks that the shift mode times from the
reset pins. The slew misses are on the scan_mode net, whose inverter drives
350 um of wire. scan_mode is held by case analysis in every mode, and the
repair passes skip nets that carry a constant.

2. Fix
======

``eco/eco_timing.tcl`` runs once for each mode, on the mode's own
constraints as sign-off reads them: the functional pass repairs setup, hold,
slew and capacitance, and the shift pass repairs hold and removal. Slew and
capacitance are repaired with scan_en and scan_mode free, then the mode's
case analysis is set again for timing.

The figures of the next layout (run 006) are listed below, from the ECO's
report and from sign-off.

===================================== =============== ================
Figure                                Run 005         Run 006
===================================== =============== ================
Sign-off slew misses                  7               0
Sign-off removal in shift (ns)        -0.249          pass
ECO shift hold, before and after (ns) not run         -0.248, 0.128
ECO func setup, before and after (ns) not recorded    0.126, 0.126
===================================== =============== ================

3. Not checked
==============

The ECO report of run 005 printed its slacks in seconds, so its figures were
lost. The report has printed them in ns since run 006.
