module usb_ingress_reader
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic halt,
  input  logic flush,
  input  logic peer_stopped,

  input  logic [7:0][84:0] low_entries,
  input  logic [7:0][63:0] high_entries,
  input  logic [7:0][8:0] control_entries,
  input  logic [3:0] write_gray,
  output logic [3:0] read_gray,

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

  input  logic [15:0] cut_gray,
  output logic [15:0] cut_beats
);

  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [2:0] read_index;
  logic not_empty;
  logic load;
  logic load_abort;
  logic abort_pending;
  logic [84:0] low_head;
  logic [63:0] high_head;
  logic [8:0] control_head;
  beat_t head;
  beat_t entry;
  logic [DRIVES-1:0] entry_void;
  logic data_valid;
  logic register_valid;

  logic [15:0] cut_gray_synced;
  logic [15:0] cut_binary;

  // read pointer
  async_fifo_pointer #(
    .BITS(4)
  ) u_read_pointer (
    .clk(core_clk),
    .clear(flush),
    .advance(load),
    .peer_gray(write_gray),
    .pointer(read_pointer),
    .gray(read_gray),
    .peer_pointer(write_pointer)
  );

  assign read_index = read_pointer[2:0];
  assign not_empty = write_pointer != read_pointer;

  // head entry
  assign low_head = low_entries[read_index];
  assign high_head = high_entries[read_index];
  assign control_head = control_entries[read_index];

  always_comb begin
    head.data = {high_head, low_head[63:0]};
    head.keep = {control_head[7:0], low_head[71:64]};
    head.last = control_head[8];
    head.tid = low_head[80:74];
    head.kind = low_head[73:72];
  end

  // entry register
  // An entry is taken only into an empty register, so that the channel
  // readies do not reach the 154-bit load enable. One entry every two cycles
  // is still well above the rate of usb_in.
  assign load = !halt && !data_valid && !register_valid && not_empty && !abort_pending;
  assign load_abort = abort_pending && !data_valid;

  always_ff @(posedge core_clk) begin
    if (load) begin
      entry <= head;
      entry_void <= low_head[84:81];
    end else if (load_abort) begin
      entry.keep <= '0;
      entry.last <= 1'b1;
      entry.kind <= KIND_ABORT;
    end
    if (srst) begin
      entry.last <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      data_valid <= 1'b0;
      register_valid <= 1'b0;
      prime_valid <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      data_valid <= (load && head.kind == KIND_DATA) || load_abort || (data_valid && !in_data_ready);
      register_valid <= (load && head.kind == KIND_REGISTER) || (register_valid && !reg_request_ready);
      prime_valid <= load && head.kind == KIND_EVENT;
      malformed_pulse <= load && head.kind == KIND_ABORT;
    end
  end

  // packet cut by a usb reset
  // A data packet left open when the usb side went down is closed with one
  // beat of kind abort once the waiting beat has been taken.
  always_ff @(posedge core_clk) begin
    if (srst || load_abort) begin
      abort_pending <= 1'b0;
    end else if (peer_stopped && !entry.last) begin
      abort_pending <= 1'b1;
    end
  end

  // channels
  assign in_data_valid = data_valid;
  assign in_data = entry;
  assign in_data_void = entry_void;
  assign reg_request_valid = register_valid;
  assign reg_request_data = entry.data[63:0];
  assign reg_request_tag = entry.tid;
  assign prime_stream = entry.tid;
  assign prime_credit = (entry.data[12] && entry.data[11:8] != 4'd0) ? 5'd16 : entry.data[12:8];

  // cut beat count from the usb side
  // The count is taken only while the usb side runs, because its reset
  // clears every bit of the gray code at once.
  ssb_sync #(
    .WIDTH(16),
    .RESET_VALUE('0)
  ) u_cut_sync (
    .clk(core_clk),
    .srst(srst),
    .d(cut_gray),
    .q(cut_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      cut_binary[i] = ^(cut_gray_synced >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      cut_beats <= '0;
    end else if (!halt) begin
      cut_beats <= cut_binary;
    end
  end

endmodule
