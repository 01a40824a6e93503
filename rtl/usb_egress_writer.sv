module usb_egress_writer
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic halt,
  input  logic flush,
  input  logic link_down,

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
  input  logic credit_restore,

  output beat_t [7:0] entries,
  output logic [3:0] write_gray,
  input  logic [3:0] read_gray
);

  localparam logic [63:0] ERDY_DATA = {56'd0, EVENT_ERDY};

  logic data_mode;
  logic drop_mode;
  logic data_mode_next;
  logic fifo_packet;
  logic dropping;
  logic space;
  logic event_valid;
  logic [63:0] event_data;
  stream_t event_tid;
  logic [1:0] event_kind;
  logic event_select;
  logic event_free;
  logic write_event;
  logic write_data;
  logic write;
  logic load_response;
  logic load_credit;
  logic load_erdy;
  logic [63:0] credit_data;
  logic event_clock;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] level_next;
  beat_t write_entry;
  logic [7:0] write_enable;

  // packet boundaries on out_data
  // While the link is down, a packet stays open only as long as its beats keep
  // coming, and it is then dropped to its last beat, even when the link has
  // come back by then. The packer withholds every beat of a cut packet itself,
  // so for it the packet ends when the link goes down.
  assign fifo_packet = data_mode && !drop_mode;
  assign dropping = link_down || drop_mode;
  assign event_select = event_valid && !fifo_packet;

  assign out_data_ready = !srst && (dropping || (!halt && space && !event_select));
  assign write_event = !halt && !link_down && space && event_select;
  assign write_data = out_data_valid && out_data_ready && !dropping;
  assign write = write_data || write_event;

  assign data_mode_next = (out_data_valid && out_data_ready) ? !out_data.last : data_mode && !link_down;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      data_mode <= 1'b0;
      drop_mode <= 1'b0;
    end else begin
      data_mode <= data_mode_next;
      drop_mode <= data_mode_next && (link_down || drop_mode);
    end
  end

  // event register
  // Register responses come first, then credit and ERDY events. While the
  // usb side is down every one is taken and dropped, except in this side's
  // own reset.
  assign event_free = !event_valid || write_event;
  assign reg_response_ready = !srst && (link_down || event_free);
  assign credit_ready = !srst && (link_down || (event_free && !reg_response_valid));
  assign erdy_ready = !srst && (link_down || (event_free && !reg_response_valid && !credit_valid));
  assign load_response = !link_down && event_free && reg_response_valid;
  assign load_credit = !link_down && event_free && !reg_response_valid && credit_valid;
  assign load_erdy = !link_down && event_free && !reg_response_valid && !credit_valid && erdy_valid;

  always_comb begin
    credit_data = '0;
    credit_data[7:0] = EVENT_CREDIT;
    credit_data[9:8] = credit_drive;
    credit_data[19:16] = credit_count;
    credit_data[24] = credit_restore;
  end

  always_ff @(posedge core_clk) begin
    if (srst || link_down) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= load_response || load_credit || load_erdy || (event_valid && !write_event);
    end
  end

  // event_free needs space whenever the register is full, so the gate opens on
  // the valids and that room without waiting for the write
  ssb_clock_gate u_event_gate (
    .clk(core_clk),
    .enable(!link_down && (!event_valid || space) && (reg_response_valid || credit_valid || erdy_valid)),
    .scan_en(scan_en),
    .gated_clk(event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (load_response) begin
      event_data <= reg_response_data;
      event_tid <= reg_response_tag;
      event_kind <= KIND_REGISTER;
    end else if (load_credit) begin
      event_data <= credit_data;
      event_tid <= '0;
      event_kind <= KIND_EVENT;
    end else if (load_erdy) begin
      event_data <= ERDY_DATA;
      event_tid <= erdy_stream;
      event_kind <= KIND_EVENT;
    end
  end

  // write pointer and room
  async_fifo_pointer #(
    .BITS(4)
  ) u_write_pointer (
    .clk(core_clk),
    .clear(flush),
    .advance(write),
    .peer_gray(read_gray),
    .pointer(write_pointer),
    .gray(write_gray),
    .peer_pointer(read_pointer)
  );

  assign write_pointer_next = write_pointer + {3'b000, write};
  assign level_next = write_pointer_next - read_pointer;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      space <= 1'b0;
    end else begin
      space <= level_next <= 4'd7;
    end
  end

  // storage, written from out_data without a register
  always_comb begin
    write_entry.data[127:64] = out_data.data[127:64];
    write_entry.data[63:0] = event_select ? event_data : out_data.data[63:0];
    write_entry.keep = event_select ? 16'h00FF : out_data.keep;
    write_entry.last = event_select || out_data.last;
    write_entry.tid = event_select ? event_tid : out_data.tid;
    write_entry.kind = event_select ? event_kind : out_data.kind;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_enable[i] = write && write_pointer[2:0] == 3'(i);
    end
  end

  async_fifo_storage #(
    .WIDTH($bits(beat_t)),
    .DEPTH(8)
  ) u_storage (
    .clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_data(write_entry),
    .entries(entries)
  );

endmodule
