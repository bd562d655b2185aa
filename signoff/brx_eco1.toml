# ---------------------------------------------------------------------------
# brx_eco1.toml  Sign-off configuration of brx, release 1.1 (ECO 1)
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_common.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# ---------------------------------------------------------------------------
# Frozen against the 1.0 layout
# ---------------------------------------------------------------------------
[frozen]
start = "build/brx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """the spare clusters are new cells in row space that only fillers held; the four lane cut flags are new flip-flops on their lane clock leaves; the gates listed last fed only the cones that the patch replaces and were swept with them"""
except = [
    # Spare clusters, each with its tie cell
    "spare_*",

    # New flip-flops, one for each lane
    "g_port[0].u_frontend.u_framer.cut_ahead$_DFF_PP0_",
    "g_port[1].u_frontend.u_framer.cut_ahead$_DFF_PP0_",
    "g_port[2].u_frontend.u_framer.cut_ahead$_DFF_PP0_",
    "g_port[3].u_frontend.u_framer.cut_ahead$_DFF_PP0_",

    # Swept 1.0 gates, as the ECO report lists them (section 2)
    "_054172_", "_054517_", "_056039_", "_056130_", "_063610_", "_063676_", "_063743_",
    "_064387_", "_066305_", "_066306_", "_066310_", "_066311_", "_066312_", "_066313_",
    "_066314_", "_066315_", "_066425_", "_066426_", "_066427_", "_066437_", "_066438_",
    "_066727_", "_066728_", "_071501_", "_071766_", "_072350_", "_072475_", "_072533_",
    "_072534_", "_072859_", "_072900_", "_072907_", "_072918_", "_073721_", "_074213_",
    "_074214_", "_074216_", "_074218_", "_074223_", "_074240_", "_074262_", "_074264_",
    "_074266_", "_074267_", "_074269_", "_074270_", "_080690_", "_080724_", "_080725_",
    "_080726_", "_080880_", "_081050_", "_081232_", "_081233_", "_081285_", "_081303_",
    "_081306_", "_081435_", "_081436_", "_081437_", "_081438_", "_081440_", "_081441_",
    "_086802_", "_086803_", "_086810_", "_086827_", "_086828_", "_086969_", "_086970_",
    "_086971_", "_086973_", "_086978_", "_086979_", "_087414_", "_087626_", "_087627_",
    "_087652_", "_087658_", "_087659_", "_087660_", "_087824_", "_087875_", "_087880_",
    "_091976_", "_092009_", "_092010_", "_092013_", "_092014_", "_092019_", "_092020_",
    "_092023_", "_092024_", "_092052_", "_092610_", "_092611_", "_092612_", "_092613_",
    "_092662_", "_092677_", "_092692_", "_092706_", "_092777_", "_092802_", "_092806_",
    "_092810_", "_094811_", "_094814_", "_094815_", "_094817_", "_094820_", "_094821_",
    "_094822_", "_095036_", "load_slew19903", "rebuffer11973", "rebuffer12013",
    "rebuffer12299", "rebuffer12818", "rebuffer13175", "rebuffer13621", "rebuffer13761",
    "rebuffer18282", "rebuffer18303", "rebuffer18307", "rebuffer20989", "rebuffer21083",
    "rebuffer21084", "rebuffer21085", "rebuffer21086", "rebuffer6727", "rebuffer8622",
    "remap22690", "remap22692", "remap22991", "remap22992", "remap22993", "remap22994",
    "remap23034", "remap23035", "remap23036", "remap23037", "remap23038", "remap23039",
    "remap23040", "remap23041", "remap23042", "remap23096", "remap23097", "remap23122",
    "remap23123", "remap23124", "remap23125", "remap23129", "remap23130", "remap23168",
    "remap23169", "remap23170", "remap23171", "remap23187", "remap23202", "remap23203",
    "remap23233", "remap23237", "remap23238", "remap23239", "remap23240", "remap23298",
    "remap23299",
]

# ---------------------------------------------------------------------------
# Bounds of the ECO (derived in the run record of ECO 1)
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 3450

[[goal]]
figure = "nets_rerouted"
max = 1992
