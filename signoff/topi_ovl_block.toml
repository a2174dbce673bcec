# ----------------------------------------------------------------------------
# topi_ovl_block.toml
# Sign-off settings shared by every Topi-OVL release
# ----------------------------------------------------------------------------

design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Test access port, against tck
[[timing.port]]
name      = ["tms", "tdi", "tdo", "tdo_en"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 40.0]

# Scan ports outside shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 3.9]

# Every data port in shift, 40% of the 40 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Four-phase handshakes between clk_ring, clk_video and tck
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.apply_request", "u_registers.copy_acknowledge", "u_registers.snapshot_request",
          "u_config_sync.apply_acknowledge", "u_config_sync.copy_request", "u_config_sync.snapshot_acknowledge",
          "u_tap.bist_start_request", "u_mbist.start_acknowledge", "u_mbist.result_done"]
reason = "each request and acknowledge is a level held until the far side answers, taken through two flip-flops"

# Data that the handshakes hold still
[[crossing]]
scheme = "qualified"
from   = ["u_registers.staging_config"]
to     = ["u_config_sync.active_config"]
reason = "the staging set is frozen from the apply until the video side acknowledges, and is copied only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.snapshot_frame_count", "u_config_sync.snapshot_errors"]
to     = ["u_registers.frame_count", "u_registers.errors"]
reason = "the snapshot is held from the acknowledge until the ring side has taken it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.result_aborted", "u_mbist.result_fail"]
to     = ["u_tap.data_shift"]
reason = "the result bits have no reset and change only in the cycle in which a start request is taken, which clears done in IDLE and sets it at an abort (a start still high when a video reset ends); while the request is high the TAP masks the bits as busy, and its synchronized done rises only two tck edges after they have settled, and after a TAP reset withdrew the request it selects MBIST_STATUS again only after more tck edges than done takes to fall, so the bits stand still whenever the synchronized done qualifies them, a video reset included"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_video_n"]
to     = ["u_reset_sync_video.stage1", "u_reset_sync_video.stage2"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through the video reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_reset_sync_tap.stage1", "u_reset_sync_tap.stage2"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through the test reset synchronizer"

# Shift
[[crossing]]
scheme = "other"
from   = ["rst_ring_n", "rst_video_n", "trst_n"]
modes  = ["shift"]
reason = "in test mode each reset port drives its registers directly, so that scan controls every reset, and the tester holds the resets inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_request", "u_mbist.start_acknowledge", "u_mbist.result_done"]
modes  = ["shift"]
reason = "the TAP stays on tck in test mode, and its BIST handshake still crosses through two flip-flops"

# ----------------------------------------------------------------------------
# Second bench
# ----------------------------------------------------------------------------

# BIST on faulty memories and a video reset pulse in test mode, for the
# mutants that the design's bench cannot reach (specification, section
# 15.3). Its files define the two SRAM macros with fault models, which stand
# in for the kit's models in this bench alone. It counts for coverage and
# mutants, but not at a release.
[[extra_bench]]
top      = "topi_bist_fault_tb"
files    = ["tb/topi_tb_pkg.sv", "tb/topi_tb_host_pkg.sv", "tb/topi_tb_ring_if.sv", "tb/topi_tb_tap_if.sv",
            "tb/topi_tb_stream_source.sv", "tb/topi_sram_fault_pkg.sv", "tb/topi_sram_fault_1p.sv",
            "tb/topi_sram_fault_2p.sv", "tb/topi_bist_fault_tb.sv"]
plusargs = ["+test=bist_lanes +first_lane=0 +last_lane=3", "+test=bist_lanes +first_lane=4 +last_lane=7",
            "+test=bist_memories", "+test=test_mode_reset"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "topi_mbist"
text   = ["default: begin"]
reason = "the sequencer state takes only the sixteen codes that its arms assign, so codes 16 to 31 and the default arm are never reached"

[[coverage.exclude]]
module = "topi_tile_state"
text   = ["default: begin"]
reason = "the vote phase takes only the five codes of its enumeration, so the default arm is never reached"
