# ============================================================================
# batten_sqm_fast.toml   Sign-off configuration of release 2.3 (135 MHz grade)
# ============================================================================

include = "signoff/batten_sqm_fast.limits.toml"
name    = "batten_sqm_fast"
design  = "build/fast/design.json"

# The die is about 3 mm2 and the gate-level runs are long: every tool's
# time-out is doubled
patience = 2

# The 2.2 sources (version 3 with the clock-gate patch), laid out anew in the
# 2.0 outline with 2.1's pins and closed at a 135 MHz core clock. The design
# description gives the core clock at 7.407 ns, so the bench runs at 135 MHz.
[vars]
layout = "build/fast/flow/final/batten_sqm"

[files]
synth = "build/fast/flow/synth/batten_sqm.v"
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
sdc  = ["constraints/mode_func.sdc", "constraints/clocks_func_fast.sdc", "constraints/ports_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mode_shift.sdc", "constraints/clocks_shift.sdc", "constraints/ports_fast.sdc"]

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
reason = "FIFO words are read only behind the synchronized write pointer, which is written on the same edge as its word and passes four synchronizer stages, at least three periods of the reading clock, while the word paths are bounded to 7.0 ns"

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

# The LEF and Liberty views of the 2.3 layout, committed by make fast-release-views
[[rebuilt]]
committed = "views/2.3/*.lef"
built     = "build/fast/handoff/*.lef"

[[rebuilt]]
committed = "views/2.3/*.lib"
built     = "build/fast/handoff/*.lib"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# 2.2's 53.92 mW (run 026) scaled by 135/120, and 3% for the repair of the
# shorter period
[[goal]]
figure = "power_mw"
max    = 62.5
