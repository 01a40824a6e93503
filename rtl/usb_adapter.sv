module usb_adapter
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic usb_clk,
  input  logic core_rst_n,
  input  logic usb_rst_n,
  input  logic scan_en,

  input  logic usb_in_tvalid,
  output logic usb_in_tready,
  input  logic [63:0] usb_in_tdata,
  input  logic [7:0] usb_in_tkeep,
  input  logic usb_in_tlast,
  input  logic [6:0] usb_in_tid,
  input  logic [1:0] usb_in_tuser,

  output logic usb_out_tvalid,
  input  logic usb_out_tready,
  output logic [63:0] usb_out_tdata,
  output logic [7:0] usb_out_tkeep,
  output logic usb_out_tlast,
  output logic [6:0] usb_out_tid,
  output logic [1:0] usb_out_tuser,

  output logic core_srst,
  output logic core_stop,
  output logic usb_link_down,

  output logic in_data_valid,
  input  logic in_data_ready,
  output beat_t in_data,
  output logic [DRIVES-1:0] in_data_void,

  output logic reg_request_valid,
  input  logic reg_request_ready,
  output logic [63:0] reg_request_data,
  output stream_t reg_request_tag,

  output logic prime_valid,
  output stream_t prime_stream,
  output logic [4:0] prime_credit,

  output logic malformed_pulse,
  output logic [15:0] cut_beats,

  input  logic out_data_valid,
  output logic out_data_ready,
  input  beat_t out_data,

  input  logic reg_response_valid,
  output logic reg_response_ready,
  input  logic [63:0] reg_response_data,
  input  stream_t reg_response_tag,

  input  logic erdy_valid,
  output logic erdy_ready,
  input  stream_t erdy_stream,

  input  logic credit_valid,
  output logic credit_ready,
  input  drive_t credit_drive,
  input  logic [3:0] credit_count,
  input  logic credit_restore
);

  logic usb_srst;
  logic usb_stop;
  logic usb_request;
  logic usb_echo;
  logic usb_busy;
  logic usb_halt;
  logic usb_halt_next;
  logic usb_flush;
  logic usb_peer_stopped;
  logic usb_peer_running;
  // the two domains read different outputs of their controllers
  /* verilator lint_off UNUSEDSIGNAL */
  logic usb_peer_down;
  logic core_halt_next;
  logic core_peer_running;
  /* verilator lint_on UNUSEDSIGNAL */

  logic core_request;
  logic core_echo;
  logic core_busy;
  logic core_halt;
  logic core_flush;
  logic core_peer_stopped;

  logic [7:0][84:0] ingress_low;
  logic [7:0][63:0] ingress_high;
  logic [7:0][8:0] ingress_control;
  logic [3:0] ingress_write_gray;
  logic [3:0] ingress_read_gray;
  logic [15:0] cut_gray;

  beat_t [7:0] egress_entries;
  logic [3:0] egress_write_gray;
  logic [3:0] egress_read_gray;
  logic [DRIVES-1:0] credit_void;

  // reset handshake
  reset_controller #(
    .RESET_CYCLES(8)
  ) u_usb_reset (
    .clk(usb_clk),
    .rst_n(usb_rst_n),
    .peer_request(core_request),
    .peer_echo(core_echo),
    .peer_busy(core_busy),
    .peer_halt(core_halt),
    .srst(usb_srst),
    .stop(usb_stop),
    .request(usb_request),
    .echo(usb_echo),
    .busy(usb_busy),
    .halt(usb_halt),
    .halt_next(usb_halt_next),
    .flush(usb_flush),
    .peer_stopped(usb_peer_stopped),
    .peer_running(usb_peer_running),
    .peer_down(usb_peer_down)
  );

  reset_controller #(
    .RESET_CYCLES(16)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .peer_request(usb_request),
    .peer_echo(usb_echo),
    .peer_busy(usb_busy),
    .peer_halt(usb_halt),
    .srst(core_srst),
    .stop(core_stop),
    .request(core_request),
    .echo(core_echo),
    .busy(core_busy),
    .halt(core_halt),
    .halt_next(core_halt_next),
    .flush(core_flush),
    .peer_stopped(core_peer_stopped),
    .peer_running(core_peer_running),
    .peer_down(usb_link_down)
  );

  // usb_in
  usb_ingress_writer u_ingress_writer (
    .usb_clk(usb_clk),
    .srst(usb_srst),
    .scan_en(scan_en),
    .halt(usb_halt),
    .halt_next(usb_halt_next),
    .flush(usb_flush),
    .peer_stopped(usb_peer_stopped),
    .peer_running(usb_peer_running),
    .usb_in_tvalid(usb_in_tvalid),
    .usb_in_tready(usb_in_tready),
    .usb_in_tdata(usb_in_tdata),
    .usb_in_tkeep(usb_in_tkeep),
    .usb_in_tlast(usb_in_tlast),
    .usb_in_tid(usb_in_tid),
    .usb_in_tuser(usb_in_tuser),
    .credit_void(credit_void),
    .low_entries(ingress_low),
    .high_entries(ingress_high),
    .control_entries(ingress_control),
    .write_gray(ingress_write_gray),
    .read_gray(ingress_read_gray),
    .cut_gray(cut_gray)
  );

  usb_ingress_reader u_ingress_reader (
    .core_clk(core_clk),
    .srst(core_srst),
    .halt(core_halt),
    .flush(core_flush),
    .peer_stopped(core_peer_stopped),
    .low_entries(ingress_low),
    .high_entries(ingress_high),
    .control_entries(ingress_control),
    .write_gray(ingress_write_gray),
    .read_gray(ingress_read_gray),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data(in_data),
    .in_data_void(in_data_void),
    .reg_request_valid(reg_request_valid),
    .reg_request_ready(reg_request_ready),
    .reg_request_data(reg_request_data),
    .reg_request_tag(reg_request_tag),
    .prime_valid(prime_valid),
    .prime_stream(prime_stream),
    .prime_credit(prime_credit),
    .malformed_pulse(malformed_pulse),
    .cut_gray(cut_gray),
    .cut_beats(cut_beats)
  );

  // usb_out
  usb_egress_writer u_egress_writer (
    .core_clk(core_clk),
    .srst(core_srst),
    .scan_en(scan_en),
    .halt(core_halt),
    .flush(core_flush),
    .link_down(usb_link_down),
    .out_data_valid(out_data_valid),
    .out_data_ready(out_data_ready),
    .out_data(out_data),
    .reg_response_valid(reg_response_valid),
    .reg_response_ready(reg_response_ready),
    .reg_response_data(reg_response_data),
    .reg_response_tag(reg_response_tag),
    .erdy_valid(erdy_valid),
    .erdy_ready(erdy_ready),
    .erdy_stream(erdy_stream),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_drive(credit_drive),
    .credit_count(credit_count),
    .credit_restore(credit_restore),
    .entries(egress_entries),
    .write_gray(egress_write_gray),
    .read_gray(egress_read_gray)
  );

  usb_egress_reader u_egress_reader (
    .usb_clk(usb_clk),
    .srst(usb_srst),
    .stop(usb_stop),
    .halt(usb_halt),
    .flush(usb_flush),
    .peer_stopped(usb_peer_stopped),
    .entries(egress_entries),
    .write_gray(egress_write_gray),
    .read_gray(egress_read_gray),
    .usb_out_tvalid(usb_out_tvalid),
    .usb_out_tready(usb_out_tready),
    .usb_out_tdata(usb_out_tdata),
    .usb_out_tkeep(usb_out_tkeep),
    .usb_out_tlast(usb_out_tlast),
    .usb_out_tid(usb_out_tid),
    .usb_out_tuser(usb_out_tuser),
    .credit_void(credit_void)
  );

endmodule
