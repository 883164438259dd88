# ============================================================================
# batten_sqm.toml   Sign-off configuration of the Batten-SQM block
# ============================================================================

include = "signoff/batten_sqm.limits.toml"
design  = "design.json"

# The die is about 3 mm2 and the gate-level runs are long: every tool's
# time-out is doubled
patience = 2

# The layout under judgement; -D layout=build/flow/detail_place/detail_place
# judges the placed design with the checks that need no routes
[vars]
layout = "build/flow/final/batten_sqm"

[files]
synth = "build/flow/synth/batten_sqm.v"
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
# Release views
# ----------------------------------------------------------------------------

# The LEF and Liberty views of make handoff, committed by make release-views
[[rebuilt]]
committed = "views/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/handoff/*.lib"
