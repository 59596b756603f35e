# ===========================================================================
# nyasa_aoc.design.toml : modes, macros, crossings and scan of nyasa_aoc
# ===========================================================================
# Included by every sign-off configuration of the block.

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The two-port macro's view adds the B_DOUT arc from B_BIST_CLK (make macro-libs)
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib.slow    = "build/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "build/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "build/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_start_cdc.req_q", "u_start_cdc.ack_q", "u_start_cdc.ready_q",
          "u_grant_cdc.req_q", "u_grant_cdc.ack_q", "u_grant_cdc.ready_q",
          "u_done_cdc.req_q", "u_done_cdc.ack_q", "u_done_cdc.ready_q",
          "u_lsync_cdc.req_q", "u_lsync_cdc.ack_q", "u_lsync_cdc.ready_q"]
reason = "four-phase handshake levels, each into a two-stage sync_bit of the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_active", "u_mbist.done", "u_mbist.pass", "u_streamer.busy"]
reason = "BIST status levels read by the TAP and the streamer's busy level read by the core (STATUS, the BIST engine's wait and the drain's choice of half), each through a sync_bit; the busy level and the functional hold of the BIST engine set and clear in the same cycles, so synthesis keeps one register for both, named bist_active"

[[crossing]]
scheme = "qualified"
from   = ["u_start_cdc.hold_q", "u_grant_cdc.hold_q"]
to     = ["u_start_cdc.dst_data", "u_grant_cdc.dst_data"]
reason = "handshake payload, held from request to acknowledge and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_streamer.b_addr"]
to     = ["u_output.stream_busy_half_q"]
reason = "half of the running stream, held by the streamer while it is busy and loaded on the synchronized busy level"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_rst_sync.meta_q", "u_rst_sync.sync_q"]
reason = "core reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["pix_rst_n"]
to     = ["u_pix_rst_sync.meta_q", "u_pix_rst_sync.sync_q",
          "u_pix_peer_reset.capture_meta_q", "u_pix_peer_reset.capture_q"]
reason = "pixel reset, released through its own synchronizer and captured by the core through the peer-reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["trst_n"]
to     = ["u_trst_sync.meta_q", "u_trst_sync.sync_q"]
reason = "TAP reset, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_rst_sync.sync_q", "u_pix_rst_sync.sync_q", "u_trst_sync.sync_q"]
reason = "each side's reset also clears the far side's synchronizer of its handshake level, the request synchronizer by the sender's reset and the ready synchronizer by the receiver's, so that no event is taken or delivered on a level that the reset has withdrawn"

[[crossing]]
scheme = "other"
from   = ["u_bank_*.u_mem.u_collar.fail", "u_bank_*.u_mem.u_collar.fail_addr",
          "u_map.u_collar.fail", "u_map.u_collar.fail_addr",
          "u_ref.u_collar.fail", "u_ref.u_collar.fail_addr",
          "u_cmd.u_collar.fail", "u_cmd.u_collar.fail_addr"]
to     = ["u_tap.dr_q"]
reason = "BIST results hold still once done is set, and the TAP reads BIST_RESULT only after BIST_STATUS shows done through u_done_sync (doc/interface.rst)"

[[crossing]]
scheme = "other"
from   = ["u_cmd.u_sram.B_DOUT"]
to     = ["u_cmd.b_dout_q"]
reason = "port B of the command memory is launched by B_BIST_CLK, which is clk, while BIST_EN is high, and b_dout_q is clocked only after a BIST read of port B"

[[crossing]]
scheme = "other"
from   = ["u_cmd.u_sram.B_DOUT"]
to     = ["u_streamer.mir_data"]
reason = "B_BIST_CLK (clk) clocks port B only while BIST_EN is high, and no stream runs then; at all other times port B and the streamer run on pix_clk"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan flops and lockup latches are inserted and stitched by the flow after global placement"

[[allow]]
what   = "unread_input"
names  = ["htrans"]
reason = "AHB-Lite transfers are told apart by HTRANS[1] alone: IDLE and BUSY are both ignored, NONSEQ and SEQ both accepted"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the clock-domain changes of the scan chains"
