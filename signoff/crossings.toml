# clock-domain crossings and asynchronous inputs, each with its scheme

# functional modes, where the three clocks are asynchronous

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_p_q", "u_bridge.ack_s_q"]
modes = ["func", "bist", "jtag"]
reason = "request and acknowledge levels of the bridge's four-phase handshake, each into its own sync_2ff (u_bridge.u_sync_req, u_bridge.u_sync_ack)"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_p_q", "u_bridge.reg_write", "u_bridge.reg_wdata"]
to = ["u_regfile.*"]
modes = ["func", "bist", "jtag"]
reason = "the request fields load at the edge that raises req_p_q and hold until the acknowledge is back, and the register file takes them only on reg_req, which follows from u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_s_q", "u_bridge.error_s_q"]
to = ["u_bridge.apb_prdata", "u_bridge.apb_pslverr"]
modes = ["func", "bist", "jtag"]
reason = "the response loads with ack_s_q and holds until the next request, which cannot come before req_p_q falls, and the apb side takes it only on ack_p from u_bridge.u_sync_ack"

# tap bist start
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req", "u_mbist.start_tap_ack"]
modes = ["func", "bist", "jtag"]
reason = "request and acknowledge levels of the tap's four-phase bist start, each into its own sync_2ff (u_tap_request_sync, u_tap_ack_sync)"

# tap bist status
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy_q", "u_mbist.bist_done", "u_mbist.bist_refused"]
modes = ["func", "bist", "jtag"]
reason = "busy, done and refused are register bits, each into a sync_2ff of the tap, and the inverse of busy_q is the status-valid level (u_tap.u_sync_valid)"

[[crossing]]
scheme = "qualified"
from = ["u_buffers.g_rec[*].u_rec_collar.fail", "u_buffers.g_rec[*].u_rec_collar.fail_addr", "u_buffers.g_rpl[*].u_rpl_collar.fail", "u_buffers.g_rpl[*].u_rpl_collar.fail_addr", "u_encoder.u_aligner_collar.fail", "u_encoder.u_aligner_collar.fail_addr", "u_resampler.u_coef_collar[*].fail", "u_resampler.u_coef_collar[*].fail_addr"]
to = ["u_tap.status_copy_q"]
modes = ["func", "bist", "jtag"]
reason = "the fail fields take their last value no later than the edge at which busy_q falls, and the tap copies them only while status_valid from u_tap.u_sync_valid is high"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_rst_sample.stage*", "u_rst_sample_in_apb.stage*"]
modes = ["func", "bist", "jtag"]
reason = "asserted asynchronously and released through a two-stage reset_sync in clk_sample and another in apb_pclk for the bridge"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_apb.stage*", "u_rst_apb_in_sample.stage*"]
modes = ["func", "bist", "jtag"]
reason = "asserted asynchronously and released through a two-stage reset_sync in apb_pclk and another in clk_sample for the bridge"

# scan modes, where one tester waveform drives all three clock ports and test_mode bypasses every reset_sync

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_p_q", "u_bridge.ack_s_q", "u_tap.mbist_req", "u_mbist.start_tap_ack", "u_mbist.busy_q", "u_mbist.bist_done", "u_mbist.bist_refused"]
modes = ["shift", "capture"]
reason = "the clocks share one waveform here and the SDC times these paths for setup and hold, so the sync_2ff chains of the functional modes only add stages"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_p_q", "u_bridge.reg_write", "u_bridge.reg_wdata"]
to = ["u_regfile.*"]
modes = ["shift", "capture"]
reason = "bridge request fields, timed as synchronous paths on the common tester waveform and still taken only on reg_req from u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_s_q", "u_bridge.error_s_q"]
to = ["u_bridge.apb_prdata", "u_bridge.apb_pslverr"]
modes = ["shift", "capture"]
reason = "bridge response, timed as synchronous paths on the common tester waveform and still taken only on ack_p from u_bridge.u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_buffers.g_rec[*].u_rec_collar.fail", "u_buffers.g_rec[*].u_rec_collar.fail_addr", "u_buffers.g_rpl[*].u_rpl_collar.fail", "u_buffers.g_rpl[*].u_rpl_collar.fail_addr", "u_encoder.u_aligner_collar.fail", "u_encoder.u_aligner_collar.fail_addr", "u_resampler.u_coef_collar[*].fail", "u_resampler.u_coef_collar[*].fail_addr"]
to = ["u_tap.status_copy_q"]
modes = ["shift", "capture"]
reason = "bist fail fields, timed as synchronous paths on the common tester waveform and still copied only while status_valid from u_tap.u_sync_valid is high"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "test_mode passes each port straight through its reset_sync so that the tester controls the resets. The port then clears every register that it resets, in either domain, and reaches the bridge's reset-state logic as data. The SDC bounds it with set_max_delay and cuts its hold and removal checks, so the tester must change it only while the clocks are stopped."

