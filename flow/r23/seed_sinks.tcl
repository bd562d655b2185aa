# ---------------------------------------------------------------------------
# seed_sinks.tcl  Clock sinks placed where release 2.1 placed them
# ---------------------------------------------------------------------------

# The core_clk tree of 2.1 meets its insertion target by a small margin, and
# a tree built on a fresh placement of nearly the same netlist came out
# 0.3 ns later. Every flip-flop and clock gate that 2.1 also has is put where
# 2.1's global placement put it and held (FIRM) through both global
# placements, so that the tree is built on 2.1's sinks. The new cells and the
# logic are placed around them. The seeds are freed before placement repair.

set seed_block [ord::get_db_block]
set seed_def $::env(SEED_PLACEMENT_DEF)
if {![file exists $seed_def]} { error "seed_sinks: no seed placement $seed_def" }

# DEF and the database both keep the escapes of bus bits
proc def_name {text} { return $text }

set sequential {^sky130_fd_sc_hd__(s?df\w+|s?dlclkp_\d+|dlx\w+)$}

# Placements and clock nets of the seed
set seed_place [dict create]
set gate_loads [dict create]
set section ""
set net_text ""
set handle [open $seed_def]
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set section components; continue }
    if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {$section eq "components"} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master status x y orient]} {
            if {[regexp $sequential $master]} {
                dict set seed_place [def_name $name] [list $master $x $y $orient]
            }
        }
    } elseif {$section eq "nets"} {
        append net_text " " $line
        if {[string match {*;} [string trim $line]]} {
            if {[regexp {\(\s*(\S+)\s+GCLK\s*\)} $net_text -> gate]} {
                set loads {}
                foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $net_text] {
                    if {$pin eq "CLK"} { lappend loads [def_name $inst] }
                }
                dict set gate_loads [def_name $gate] [lsort $loads]
            }
            set net_text ""
        }
    }
}
close $handle
if {[dict size $seed_place] == 0} { error "seed_sinks: no flip-flops read from $seed_def" }

# Leaf gates go by the registers they clock, since their names are numbered
set gate_by_loads [dict create]
dict for {gate loads} $gate_loads {
    if {[llength $loads]} { dict set gate_by_loads [join $loads " "] $gate }
}

proc seed {inst entry} {
    lassign $entry master x y orient
    $inst setLocation $x $y
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
    $inst setPlacementStatus FIRM
}

set seeded_flops 0
set seeded_gates 0
set new_cells {}
foreach inst [$seed_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $sequential $master]} continue
    set name [$inst getName]
    if {[string match *dlclkp* $master] && ![string match u_clock_control.* $name]} {
        set loads {}
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend loads [[$iterm getInst] getName] }
            }
        }
        set key [join [lsort $loads] " "]
        if {[dict exists $gate_by_loads $key]} {
            seed $inst [dict get $seed_place [dict get $gate_by_loads $key]]
            incr seeded_gates
            continue
        }
    } elseif {[dict exists $seed_place $name]} {
        seed $inst [dict get $seed_place $name]
        if {[string match *dlclkp* $master]} { incr seeded_gates } else { incr seeded_flops }
        continue
    }
    lappend new_cells $name
}
puts "seed_sinks: $seeded_flops flip-flops and $seeded_gates clock gates placed as in $seed_def, [llength $new_cells] sequential cells new"
foreach name [lrange $new_cells 0 19] { puts "seed_sinks: new $name" }
unset seed_block seed_place gate_loads gate_by_loads new_cells
