# The top after the metal-only change of revision 0x02 (FRAMING.lost, the layout revision in ID, COMMIT's
# acknowledge after a register port reset, and a spare inverter's input as antenna load on one net), made on
# release 1.4's routed top by flow/rcw_top/eco_spares.tcl with the top's spare cells and wiring alone. The
# design and the bench are the copies that make eco-sources patches (eco/*.patch); files.synth is the patched
# RTL synthesized.
include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
design = "designs/rcw_top_eco.json"

[files]
synth = "build/eco/rcw_top/1_synth/rcw_top.v"
def = "build/rcw_top_eco/final.def"
gds = "build/rcw_top_eco/final.gds"

[decks]
density = true
extra_rules = false

# only the spares' pins and the nets that reach them change; the base layers, every placed cell and the clock
# tree stay as release 1.4 built them
[frozen]
start = "build/rcw_top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*_sdfrbpq_1"]
reason = "the spare flip-flop that holds FRAMING.lost joins a leaf of the ungated clk_core tree, so that tree gains one sink"

# deliberate test bugs in the change's RTL patch, which the patched bench must catch, since the mutants are
# drawn over the whole RTL and seldom fall on the change's lines
[[fault]]
patch = "tests/faults/lost_clear_wins.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/lost_after_frame.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_ack_stale.patch"
build = "make eco-sources"
fails = "bench"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's nets (doc/physical.rst, section Metal-only change): 7 new nets from the spares' outputs; 9 nets of
# the base logic that gain or lose a pin (stray beat, quiet, FRAMING's clear, its select, write data bit 3, the
# read data terms of bits 3 and 9, the ID select, and net39583, which keeps its wires and gains the antenna load's
# branch); 10 tie nets (8 that lose spare inputs, the high tie that gains two pins and the one that loses the
# flip-flop's reset); the clock leaf, the reset net, the scan enable and the scan input that the new flip-flop
# joins; the register port's core-side reset, which COMMIT's wait joins (the reset net that it leaves is the one
# the new flip-flop joins): 31 in all. The router may also take up the wires that pass over a spare's output pin,
# which were laid when that pin was unused: at most 2 for each of the 7 outputs that the change routes (the
# antenna load's output stays open), 45 in all; the bound stays at release 1.5's 43.
[[goal]]
figure = "nets_rerouted"
max = 43
