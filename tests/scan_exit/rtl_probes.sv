// link reset probes of the RTL
module hpt_scan_exit_probes;
  wire sync_n = hpt_scan_exit_tb.dut.u_reset.ing_rst_sync_n;
  wire held = hpt_scan_exit_tb.dut.u_reset.u_ing_reset.held;
  wire meta = hpt_scan_exit_tb.dut.u_reset.u_ing_reset.meta;
  wire [4:0] link_state = {
    hpt_scan_exit_tb.dut.u_reset.u_core_pin.q,
    hpt_scan_exit_tb.dut.u_reset.u_core_pin.meta,
    hpt_scan_exit_tb.dut.u_reset.link_closed,
    hpt_scan_exit_tb.dut.u_ingress.capture_valid,
    hpt_scan_exit_tb.dut.u_ingress.ready_q
  };
endmodule
