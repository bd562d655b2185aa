.. ---------------------------------------------------------------------------
.. 027_release.rst  Second release runs of 2.1 and 2.0 in one clone
.. ---------------------------------------------------------------------------

=============================================
Run 027: Second Release Runs of 2.1 and 2.0
=============================================

1. Run
======

Run 025 ended 2.1's sign-off with a failed record check, since
runs/signoff.csv held no figures of 2.1 yet; they were recorded afterwards
(commit 1d798c7). This run repeats both release runs in one fresh clone,
with build/ linked to an empty folder outside the checkout, an empty home
folder and a bare environment (``env -i`` with PATH and the kit's and flow's
folders alone).

``make signoff-2.0`` ran first, on commit 3093986. Once it had built 1.0,
1.1 and 2.0 and started the sign-off command, the clone was brought forward
to commit 7f80423, which changes the wording of the listed clock miss and
documents only, and ``make signoff`` was started beside it (both with ``-j
8``). Each make call ended with exit 0:

- ``make signoff-2.0``: 116 min 4 s, SIGNOFF PASS on signoff/brx_g100.toml
  (31 checks; not applicable: rebuilt, levels, faults), then every own
  check of the 2.0 layout and each bad input (``make GRADE=g100
  final-checks-test``);
- ``make signoff``: 96 min 35 s. It rebuilt 2.1 from synthesis to GDS with
  its hand-off views, pictures, cells by cause and spare report, ran the
  sign-off command on signoff/brx_lp.toml, and the own checks of the 2.1
  layout with their bad inputs::

      PASS  frozen       4 of 4 items passed, 924 s
      PASS  slack        48 of 48 items passed, 950 s
      PASS  power        8 of 8 items passed, 1101 s
      PASS  rtl          7 of 7 items passed, 2397 s
      PASS  lvs          10 of 10 items passed, 2696 s
      PASS  drc          3 of 3 items passed, 4220 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS brx_lp: 31 passed; not applicable: rebuilt, levels, faults

The two ran side by side for about an hour, so their times are not those of
either alone.

The final DEFs are equal byte for byte to those of the earlier runs (SHA-256,
first 16 digits): 1.0 8de018860c1a5dbe (run 015), 1.1 26df75406ea37237 (run
016), 2.0 8587b90033adb937 (run 020) and 2.1 3077c14718969b52 (run 024).

2. Figures
==========

Every figure of the sign-off command and of the own checks equals run 025's:
setup +0.307 ns (func, ss), hold +0.081 ns, power_mw 154.89 with 59.326 mW
of standard cells against the goal of 74.30 mW, cell area 756,938 um2
against 767,253, period 9.99 ns; in the power view 73.220 mW at full load
against 84.22 mW and 8.584 mW idle (11.7%).

The goals item of the record reads::

    cell_power_mw   59.326 (at most 74.3)
    cell_area_um2   7.5694e+05 (at most 7.6725e+05)
    period_ns       9.99 (at most 10)

3. Own checks
=============

Every own check passed on the 2.1 layout, and each failed on its bad input,
but the clock report, whose miss is listed in signoff/pending as
lp-clock-report and printed as open::

    core_clk   9923   3.261 .. 3.812   3.812   3.50   0.551   0.60   FAIL insertion   (ss_100C_1v60)
    core_clk   9923   1.770 .. 2.044   2.044   3.50   0.273   0.60   ok               (tt_025C_1v80)
    core_clk   9923   1.177 .. 1.352   1.352   3.50   0.175   0.60   ok               (ff_n40C_1v95)
    clock-report: OPEN, the miss above is listed in signoff/pending as lp-clock-report

On the 2.0 layout the clock report passed (core_clk 2.828 to 3.240 ns at
ss, skew 0.412 ns).

4. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit 7f80423, in a bare environment with
an empty home folder, ended with 17 passed and 0 failed in 16 min 25 s,
before the release runs above.

5. Not covered
==============

Release 2.1 stays unsigned: the sign-off command passes, the clock report
does not. ``make signoff-1.1`` and ``make signoff-1.0`` were not run again
here; their DEFs were rebuilt equal.
