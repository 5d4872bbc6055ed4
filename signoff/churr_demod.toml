include = "signoff/churr_demod.limits.toml"
design = "design.json"
patience = 8

# the database signed off: the skew stage's result, or with -D stage=10_eco the last ECO round kept; make
# passes the flow's build folder as -D build=...
[vars]
build = "build/flow"
stage = "11_skew"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/churr_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/churr_demod_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow's own script after synthesis and placement"

[power]
workload = "test=workload"

# short out_ready stalls on the workload's first half-slot, so that results reach the skid buffer while it drains
[[extra_bench]]
top = "skid_drain_tb"
files = ["tests/skid_drain_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+stalls=sweep"]

# the overrun cases beside the locked ones: an idle carrier resumed, a strobe off the grid in burst 1, a stall
# across an empty half-slot, a stall past the half-slot count's wrap, stalls that end just after or just
# before an overwrite, stalls across a half-slot dropped by a strobe off the grid or by a PN load, and a stall
# over fifteen half-slots without an enabled finger
[[extra_bench]]
top = "churr_demod_tb"
files = ["tb/churr_demod_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle_resume", "+test=regrid_overrun", "+test=empty_stall", "+test=stale_stall", "+test=overrun_edge", "+test=dropped_regrid", "+test=dropped_reload", "+test=idle_stall"]

# every crossing of the four asynchronous clocks, and every reset pin
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.acknowledge", "u_ring_if.request", "u_rx_lane0.wr_ptr_gray", "u_rx_lane1.wr_ptr_gray", "u_sample_store.g_lane[*].rd_gray", "u_sample_store.g_lane[*].rd_ptr[3]"]
reason = "Gray FIFO pointers of both lanes (the read pointer's top bit rd_ptr[3] is its Gray code's top bit, so synthesis keeps one register for both and the binary bits rd_ptr[2:0] stay in the core) and the request and acknowledge of the configuration handshake, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_dclk_n"]
to = ["u_dclk_reset.synced_n", "u_dclk_reset.u_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_rx0_n"]
to = ["u_rx0_reset.synced_n", "u_rx0_reset.u_sync.stage"]
reason = "lane 0 reset pin, released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_rx1_n"]
to = ["u_rx1_reset.synced_n", "u_rx1_reset.u_sync.stage"]
reason = "lane 1 reset pin, released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_rclk_n"]
to = ["u_rclk_reset.synced_n", "u_rclk_reset.u_sync.stage"]
reason = "ring reset pin, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["u_dclk_reset.synced_n"]
to = ["u_ring_if.dclk_taken_n"]
reason = "the core reset clears the rclk register dclk_taken_n at once, so that the configuration crossing takes a dclk reset that ends between two rclk edges; its input stays low until the rclk side's copy of the reset has asserted, so a release before that changes nothing, and one after it lets the register rise while the copy still holds everything the register holds; it feeds the copy's first stage, and with the copy the reset of the dclk side's request synchronizer and pulses"

[[crossing]]
scheme = "reset"
from = ["u_dclk_reset.synced_n", "u_rclk_reset.synced_n", "u_rx0_reset.synced_n", "u_rx1_reset.synced_n"]
reason = "each side of a lane FIFO and of the configuration crossing is also held in reset by the other side's reset, released again through a reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["u_ring_if.u_rclk_reset.u_sync.q", "u_sample_store.g_lane[*].u_lane_reset.u_sync.q"]
reason = "the dclk side's copy of an rclk or lane reset, taken at a dclk edge and ORed into that domain's own reset, so that the rclk logic and the lane write side clear only after the dclk side has stopped reading them; it can assert only while the domain's own reset is asserted, so every release is that of the domain's own reset_sync, and the constraints bound each leg of the round trip"

[[crossing]]
scheme = "other"
from = ["u_ring_if.u_dclk_reset.q", "u_ring_if.dclk_taken_n"]
reason = "the rclk side's copy of a dclk reset, taken at an rclk edge, and the rclk register that clears at the reset's assertion and holds the copy's input low until the copy has asserted; the copy alone holds the acknowledge and status_hold on the dclk side, so that they stay still while the rclk side may still load them, and the two together hold the request synchronizer and the configuration pulses from the assertion, so that no transfer reaches the core until the crossing has cleared; the register rises only once the copy is low, so their AND has no rising glitch; at the release every register they hold has its reset value at its input, since the rclk side's request stays low until an rclk edge later, and the constraints bound each leg"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.entry_word", "u_rx_lane1.entry_word"]
reason = "lane FIFO entries, read by the core only once the synchronized Gray write pointer shows them, and not written again until the synchronized read pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.snapshot"]
reason = "configuration snapshot, held from the request to the acknowledge and loaded into the dclk shadows only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.status_hold"]
to = ["u_ring_if.status"]
reason = "status copy, held by the core from the acknowledge to the next request and taken by the ring side after the synchronized acknowledge"

# the solve bound holds in every run, the one with all twelve fingers at one offset included
[[goal]]
figure = "bench_max_solve_cycles"
max = 96

# the project's own power target on the workload at the typical corner, a fifth below release 1.1
[[goal]]
figure = "power_mw"
max = 50.5
