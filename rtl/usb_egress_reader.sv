module usb_egress_reader
  import ssb_pkg::*;
(
  input  logic usb_clk,
  input  logic srst,
  input  logic stop,
  input  logic halt,
  input  logic flush,
  input  logic peer_stopped,

  input  beat_t [7:0] entries,
  input  logic [3:0] write_gray,
  output logic [3:0] read_gray,

  output logic usb_out_tvalid,
  input  logic usb_out_tready,
  output logic [63:0] usb_out_tdata,
  output logic [7:0] usb_out_tkeep,
  output logic usb_out_tlast,
  output logic [6:0] usb_out_tid,
  output logic [1:0] usb_out_tuser,

  output logic [DRIVES-1:0] credit_void
);

  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic not_empty;
  beat_t head;
  logic single;
  logic phase;
  logic free;
  logic load_beat;
  logic load_abort;
  logic abort_pending;
  logic pop;
  logic beat_last;
  logic [1:0] beat_kind;
  logic beat_stale;
  logic restore_taken;

  // read pointer
  async_fifo_pointer #(
    .BITS(4)
  ) u_read_pointer (
    .clk(usb_clk),
    .clear(flush),
    .advance(pop),
    .peer_gray(write_gray),
    .pointer(read_pointer),
    .gray(read_gray),
    .peer_pointer(write_pointer)
  );

  assign not_empty = write_pointer != read_pointer;
  assign head = entries[read_pointer[2:0]];

  // unpacking, low half first
  assign single = head.last && head.keep[15:8] == 8'h00;
  assign free = !usb_out_tvalid || usb_out_tready;
  assign load_abort = free && abort_pending;
  assign load_beat = free && !halt && not_empty && !abort_pending;
  assign pop = load_beat && (phase || single);
  assign beat_last = phase ? head.last : single;
  assign beat_kind = (head.kind == KIND_ABORT && !beat_last) ? KIND_DATA : head.kind;

  always_ff @(posedge usb_clk) begin
    if (flush) begin
      phase <= 1'b0;
    end else if (load_beat) begin
      phase <= !phase && !single;
    end
  end

  // output register
  always_ff @(posedge usb_clk) begin
    if (stop) begin
      usb_out_tvalid <= 1'b0;
    end else if (load_beat || load_abort) begin
      usb_out_tvalid <= 1'b1;
    end else if (usb_out_tready) begin
      usb_out_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (load_beat) begin
      usb_out_tdata <= phase ? head.data[127:64] : head.data[63:0];
    end else if (load_abort) begin
      usb_out_tdata <= '0;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (srst) begin
      usb_out_tkeep <= '0;
      usb_out_tlast <= 1'b1;
      usb_out_tid <= '0;
      usb_out_tuser <= KIND_DATA;
    end else if (load_beat) begin
      usb_out_tkeep <= phase ? head.keep[15:8] : head.keep[7:0];
      usb_out_tlast <= beat_last;
      usb_out_tid <= head.tid;
      usb_out_tuser <= beat_kind;
    end else if (load_abort) begin
      usb_out_tkeep <= '0;
      usb_out_tlast <= 1'b1;
      usb_out_tuser <= KIND_ABORT;
    end
  end

  // packet cut by a core reset
  // The waiting beat stays valid until it is taken, and the packet is then
  // ended by one beat of tkeep 0 and tuser 3 before anything else is sent.
  always_ff @(posedge usb_clk) begin
    if (srst || load_abort) begin
      abort_pending <= 1'b0;
    end else if (peer_stopped && !usb_out_tlast) begin
      abort_pending <= 1'b1;
    end
  end

  // credits void until the drive's restore event is taken
  // A beat loaded before the core side stopped can still be taken after it,
  // so a restore event in that beat is from before the reset and is ignored.
  always_ff @(posedge usb_clk) begin
    if (flush) begin
      beat_stale <= 1'b1;
    end else if (load_beat || load_abort) begin
      beat_stale <= 1'b0;
    end
  end

  assign restore_taken = usb_out_tvalid && usb_out_tready && !beat_stale && usb_out_tuser == KIND_EVENT
    && usb_out_tdata[7:0] == EVENT_CREDIT && usb_out_tdata[24];

  always_ff @(posedge usb_clk) begin
    if (flush) begin
      credit_void <= '1;
    end else if (restore_taken) begin
      credit_void[usb_out_tdata[9:8]] <= 1'b0;
    end
  end

endmodule
