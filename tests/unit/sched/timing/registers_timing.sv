module registers_timing
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic request_valid_in,
  input  logic [63:0] request_data_in,
  input  stream_t request_tag_in,
  input  logic response_ready_in,
  input  count_t [WRITE_PORTS-1:0] held_in,
  input  count_t [DRIVES-1:0] out_committed_in,
  input  logic [DRIVES-1:0][4:0] in_packet_rest_in,
  input  count_t free_cells_in,
  input  logic oversize_out_pulse_in,
  input  logic refused_pulse_in,
  input  logic malformed_pulse_in,
  input  logic [DRIVES-1:0] oversize_in_pulse_in,
  input  logic [WRITE_PORTS-1:0] empty_pulse_in,
  input  logic cut_pulse_in,
  input  logic [15:0] cut_beats_in,
  output logic request_ready_out,
  output logic response_valid_out,
  output logic [63:0] response_data_out,
  output stream_t response_tag_out,
  output count_t [WRITE_PORTS-1:0] quota_out,
  output logic [2*STREAMS-1:0] stream_map_out,
  output logic [DRIVES-1:0] drive_in_enable_out,
  output logic [DRIVES-1:0] drive_out_enable_out,
  output logic scheduler_enable_out
);

  logic request_valid;
  logic [63:0] request_data;
  stream_t request_tag;
  logic response_ready;
  count_t [WRITE_PORTS-1:0] held;
  count_t [DRIVES-1:0] out_committed;
  logic [DRIVES-1:0][4:0] in_packet_rest;
  count_t free_cells;
  logic oversize_out_pulse;
  logic refused_pulse;
  logic malformed_pulse;
  logic [DRIVES-1:0] oversize_in_pulse;
  logic [WRITE_PORTS-1:0] empty_pulse;
  logic cut_pulse;
  logic [15:0] cut_beats;
  logic request_ready;
  logic response_valid;
  logic [63:0] response_data;
  stream_t response_tag;
  count_t [WRITE_PORTS-1:0] quota;
  logic [2*STREAMS-1:0] stream_map;
  logic [DRIVES-1:0] drive_in_enable;
  logic [DRIVES-1:0] drive_out_enable;
  logic scheduler_enable;

  always_ff @(posedge core_clk) begin
    request_valid <= request_valid_in;
    request_data <= request_data_in;
    request_tag <= request_tag_in;
    response_ready <= response_ready_in;
    held <= held_in;
    out_committed <= out_committed_in;
    in_packet_rest <= in_packet_rest_in;
    free_cells <= free_cells_in;
    oversize_out_pulse <= oversize_out_pulse_in;
    refused_pulse <= refused_pulse_in;
    malformed_pulse <= malformed_pulse_in;
    oversize_in_pulse <= oversize_in_pulse_in;
    empty_pulse <= empty_pulse_in;
    cut_pulse <= cut_pulse_in;
    cut_beats <= cut_beats_in;
  end

  registers u_registers (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .request_tag(request_tag),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_data(response_data),
    .response_tag(response_tag),
    .quota(quota),
    .stream_map(stream_map),
    .drive_in_enable(drive_in_enable),
    .drive_out_enable(drive_out_enable),
    .scheduler_enable(scheduler_enable),
    .held(held),
    .out_committed(out_committed),
    .in_packet_rest(in_packet_rest),
    .free_cells(free_cells),
    .oversize_out_pulse(oversize_out_pulse),
    .refused_pulse(refused_pulse),
    .malformed_pulse(malformed_pulse),
    .oversize_in_pulse(oversize_in_pulse),
    .empty_pulse(empty_pulse),
    .cut_pulse(cut_pulse),
    .cut_beats(cut_beats)
  );

  always_ff @(posedge core_clk) begin
    request_ready_out <= request_ready;
    response_valid_out <= response_valid;
    response_data_out <= response_data;
    response_tag_out <= response_tag;
    quota_out <= quota;
    stream_map_out <= stream_map;
    drive_in_enable_out <= drive_in_enable;
    drive_out_enable_out <= drive_out_enable;
    scheduler_enable_out <= scheduler_enable;
  end

endmodule
