# ============================================================================
# batten_sqm_compact_eco2.toml   Sign-off configuration of release 2.1 (ECO 2)
# ============================================================================

include = "signoff/batten_sqm_compact.limits.toml"
name    = "batten_sqm_compact-eco2"
design  = "build/eco2/src/design.json"

# The die is about 3 mm2 and the gate-level runs are long: every tool's
# time-out is doubled
patience = 2

# The metal-only ECO layout, made on the final compact database, and the
# synthesis of the version 3 RTL as the reference of equivalence
[vars]
layout = "build/eco2/flow/final/batten_sqm"

[files]
synth = "build/eco2/synth/batten_sqm.v"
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
# Frozen 2.0 layout
# ----------------------------------------------------------------------------

# Every cell of the compact layout, fill included, stays where it is, and
# the change uses spare cells alone. The grid's and the chip's layers keep
# their wires; the signal layers carry the change's new metal.
[frozen]
start  = "build/compact/flow/final/batten_sqm.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on release 2.0"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# No cell is added, removed, resized or moved. The rerouted nets were
# counted on the edited database before the first route: 23 nets of the
# change list and 31 with Metal1 or Metal2 wire within 1 um of a cell whose
# pins changed, with 6 more for the router's moves.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

# ----------------------------------------------------------------------------
# Release views
# ----------------------------------------------------------------------------

# The LEF and Liberty views of the ECO layout, committed by make eco2-release-views
[[rebuilt]]
committed = "views/2.1/*.lef"
built     = "build/eco2/handoff/*.lef"

[[rebuilt]]
committed = "views/2.1/*.lib"
built     = "build/eco2/handoff/*.lib"
