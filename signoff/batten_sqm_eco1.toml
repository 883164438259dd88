# ============================================================================
# batten_sqm_eco1.toml   Sign-off configuration of release 1.1 (ECO 1)
# ============================================================================

include = "signoff/batten_sqm.limits.toml"
name    = "batten_sqm-eco1"
design  = "build/eco1/src/design.json"

# The die is about 3 mm2 and the gate-level runs are long: every tool's
# time-out is doubled
patience = 2

# The ECO layout, made on the final 1.0 database
[vars]
layout = "build/eco1/flow/final/batten_sqm"

[files]
synth = "build/eco1/synth/batten_sqm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mode_func.sdc", "constraints/clocks_func.sdc", "constraints/ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mode_shift.sdc", "constraints/clocks_shift.sdc", "constraints/ports.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The tester drives and samples the scan ports against the core clock
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In shift mode the functional ports keep their function-mode budgets, so
# that every endpoint stays timed
[[timing.port]]
name     = ["smp_*"]
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches the chains after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric clock to the core clock"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode holds every internal reset inactive while the chains shift, and the chip holds core_rst_n and fabric_rst_n at 1 in shift mode (doc/integration.rst, section 7), so the four reset synchronizer flip-flops that the ports clear directly keep their scan data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.second", "u_fabric_reset_sync.second"]
reason = "each side learns of the other side's reset through a two-stage synchronizer and never uses it as a reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet.u_command_fifo.write_gray", "u_packet.u_command_fifo.read_gray",
          "u_packet.u_response_fifo.write_gray", "u_packet.u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers through four flip-flop stages"

[[crossing]]
scheme = "qualified"
from   = ["u_packet.u_command_fifo.g_word[*].word_data", "u_packet.u_response_fifo.g_word[*].word_data"]
reason = "FIFO words are read only behind the synchronized write pointer, which is written on the same edge as its word and passes four synchronizer stages, at least three periods of the reading clock, while the word paths are bounded to 8.0 ns"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The block has over 10,000 cells, so the kit's extra rules are left to the
# release run, as they are there
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

# The ECO adds logic cells, removes the 29 that lose their last load and
# rewires their nets. Every other cell, the pins, the outline and the clock
# tree stay as they were.
[frozen]
start  = "build/flow/final/batten_sqm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_24934_",
          "_24936_",
          "_24937_",
          "_24938_",
          "_24939_",
          "_24940_",
          "_24941_",
          "_24942_",
          "_24950_",
          "_24951_",
          "_24952_",
          "_24955_",
          "_24957_",
          "_24958_",
          "_24961_",
          "_24964_",
          "_24965_",
          "_24967_",
          "_24970_",
          "_24971_",
          "_24973_",
          "_24974_",
          "_25625_",
          "_25626_",
          "_25627_",
          "_25628_",
          "_45448_",
          "_45449_",
          "_45450_"]
reason = "the 1.0 logic cells that the patched netlist no longer uses, removed by the ECO's netlist difference (build/eco1/diff/summary.json)"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Sizes from the netlist difference with the allowances of record 012:
# 60 cells added and 29 removed by the edits, up to 20 repair cells and 10
# resized ones, and 158 nets whose pins change with room for the neighbours
# that the router moves. No 1.0 cell is moved.
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 35

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# ----------------------------------------------------------------------------
# Release views
# ----------------------------------------------------------------------------

# The LEF and Liberty views of the ECO layout, committed by make eco-release-views
[[rebuilt]]
committed = "views/1.1/*.lef"
built     = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built     = "build/eco1/handoff/*.lib"
