module drive_port
  import ssb_pkg::*;
#(
  parameter drive_t DRIVE = 2'd0
)
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic core_stop,
  input  logic in_enable,
  input  logic out_enable,

  input  logic in_tvalid,
  output logic in_tready,
  input  logic [63:0] in_tdata,
  input  logic [7:0] in_tkeep,
  input  logic in_tlast,
  input  logic [6:0] in_tid,

  output logic out_tvalid,
  input  logic out_tready,
  output logic [63:0] out_tdata,
  output logic [7:0] out_tkeep,
  output logic out_tlast,
  output logic [6:0] out_tid,

  output logic admit_valid,
  input  logic admit_ready,
  output stream_t admit_stream,
  input  logic admit_ok,

  output logic alloc_request,
  input  logic alloc_grant,
  input  cell_t alloc_cell,

  output logic write_valid,
  input  logic write_ready,
  output bank_t write_bank,
  output row_t write_row,
  output logic [127:0] write_data,
  input  logic write_idle,

  output logic entry_write_valid,
  input  logic entry_write_ready,
  output cell_t entry_write_cell,
  output entry_t entry_write_data,

  output logic append_valid,
  input  logic append_ready,
  output stream_t append_stream,
  output cell_t append_head,
  output cell_t append_tail,
  output logic [4:0] append_cells,

  output logic drop_release_valid,
  input  logic drop_release_ready,
  output cell_t drop_release_cell,
  output port_t drop_release_port,

  input  logic queue_valid,
  input  cell_t queue_head,

  output logic remove_valid,
  input  logic remove_ready,
  output cell_t remove_last,
  input  logic remove_done,

  output logic read_valid,
  input  logic read_ready,
  output bank_t read_bank,
  output row_t read_row,
  input  logic response_valid,
  input  logic [127:0] response_data,

  output logic chain_valid,
  input  logic chain_ready,
  output cell_t chain_cell,
  input  logic chain_response_valid,
  input  entry_t chain_response_entry,

  output logic release_valid,
  input  logic release_ready,
  output cell_t release_cell,
  output port_t release_port,

  output logic oversize_pulse,
  output logic empty_pulse
);

  localparam port_t PORT = port_t'(DRIVE) + 3'd1;
  localparam int IN_DEPTH = 4;
  localparam int OUT_DEPTH = 3;

  // input register
  logic in_seen;
  logic in_ready_last;
  logic in_clock;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic in_last;
  stream_t in_stream;
  logic taken;

  ssb_clock_gate u_in_gate (
    .clk(core_clk),
    .enable(in_tready || srst),
    .scan_en(scan_en),
    .gated_clk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= in_tdata;
    in_keep <= in_tkeep;
    in_last <= in_tlast;
    in_stream <= in_tid;
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      in_seen <= 1'b0;
      in_ready_last <= 1'b0;
    end else begin
      in_seen <= in_tvalid;
      in_ready_last <= in_tready;
    end
  end

  assign taken = in_seen && in_ready_last;

  // 64 to 128 packing
  logic low_valid;
  logic low_clock;
  logic [63:0] low_data;
  logic [3:0] last_bytes;
  logic push;
  logic [127:0] push_data;
  logic [4:0] push_bytes;
  logic in_packet;
  logic in_packet_next;

  always_comb begin
    last_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      last_bytes = last_bytes + 4'(in_keep[i]);
    end
  end

  assign push = taken && (low_valid || in_last);
  assign push_data = {in_data, low_valid ? low_data : in_data};
  assign push_bytes = !in_last ? 5'd16 : low_valid ? 5'd8 + 5'(last_bytes) : 5'(last_bytes);
  assign in_packet_next = taken ? !in_last : in_packet;

  ssb_clock_gate u_low_gate (
    .clk(core_clk),
    .enable((taken && !low_valid && !in_last) || srst),
    .scan_en(scan_en),
    .gated_clk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      low_valid <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      if (taken) begin
        low_valid <= !low_valid && !in_last;
      end
      in_packet <= in_packet_next;
    end
  end

  // ingress fifo
  logic [127:0] fifo_data [IN_DEPTH];
  logic [4:0] fifo_bytes [IN_DEPTH];
  logic [IN_DEPTH-1:0] fifo_last;
  stream_t fifo_stream [IN_DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic pop;
  logic beat_ready;
  beat_t in_beat;

  for (genvar i = 0; i < IN_DEPTH; i++) begin : g_fifo
    logic entry_clock;
    logic [127:0] data;
    logic [4:0] bytes;
    logic last;
    stream_t stream;

    ssb_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable((push && fifo_write == 2'(i)) || srst),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
      bytes <= push_bytes;
      last <= in_last;
      stream <= in_stream;
    end

    assign fifo_data[i] = data;
    assign fifo_bytes[i] = bytes;
    assign fifo_last[i] = last;
    assign fifo_stream[i] = stream;
  end

  logic [15:0] in_keep_head;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_keep_head[i] = 5'(i) < fifo_bytes[fifo_read];
    end
  end

  assign in_beat = {fifo_data[fifo_read], in_keep_head, fifo_last[fifo_read], fifo_stream[fifo_read], KIND_DATA};

  assign pop = fifo_count != 3'd0 && beat_ready;
  assign fifo_count_next = fifo_count + 3'(push) - 3'(pop);

  always_ff @(posedge core_clk) begin
    if (srst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write == 2'(IN_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read == 2'(IN_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // in_tready is a register, so two more beats can land after it falls.
  // a disabled port takes one beat at a time until the current packet ends
  always_ff @(posedge core_clk) begin
    if (srst) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= !core_stop && fifo_count_next <= 3'(IN_DEPTH - 2) && (in_enable || (in_packet_next && !in_tready));
    end
  end

  // writer
  drive_t unused_drive;
  logic unused_refused;

  cell_writer #(
    .PORT(PORT)
  ) u_writer (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .link_down(1'b0),
    .beat_valid(fifo_count != 3'd0),
    .beat_ready(beat_ready),
    .beat(in_beat),
    .admit_valid(admit_valid),
    .admit_ready(admit_ready),
    .admit_stream(admit_stream),
    .admit_ok(admit_ok),
    .admit_drive(DRIVE),
    .alloc_request(alloc_request),
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_idle(write_idle),
    .entry_write_valid(entry_write_valid),
    .entry_write_ready(entry_write_ready),
    .entry_write_cell(entry_write_cell),
    .entry_write_data(entry_write_data),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_stream(append_stream),
    .append_drive(unused_drive),
    .append_head(append_head),
    .append_tail(append_tail),
    .append_cells(append_cells),
    .release_valid(drop_release_valid),
    .release_ready(drop_release_ready),
    .release_cell(drop_release_cell),
    .release_port(drop_release_port),
    .refused_pulse(unused_refused),
    .oversize_pulse(oversize_pulse),
    .empty_pulse(empty_pulse)
  );

  // reader, one packet at a time from the queue head
  logic started;
  logic start_valid;
  logic start_ready;
  logic out_beat_valid;
  logic out_beat_ready;
  logic out_second_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // bulk-out packets are never aborted, so the kind is not read
  beat_t out_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  stream_t unused_stream;

  assign start_valid = queue_valid && out_enable && (!started || remove_done);

  always_ff @(posedge core_clk) begin
    if (srst) begin
      started <= 1'b0;
    end else if (start_valid && start_ready) begin
      started <= 1'b1;
    end else if (remove_done) begin
      started <= 1'b0;
    end
  end

  cell_reader #(
    .DEPTH(OUT_DEPTH),
    .BYPASS(1'b1)
  ) u_reader (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_cell(queue_head),
    .remove_valid(remove_valid),
    .remove_ready(remove_ready),
    .remove_last(remove_last),
    .remove_stream(unused_stream),
    .remove_done(remove_done),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_bank(read_bank),
    .read_row(read_row),
    .response_valid(response_valid),
    .response_data(response_data),
    .chain_valid(chain_valid),
    .chain_ready(chain_ready),
    .chain_cell(chain_cell),
    .chain_response_valid(chain_response_valid),
    .chain_response_entry(chain_response_entry),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_cell(release_cell),
    .release_port(release_port),
    .beat_valid(out_beat_valid),
    .beat_ready(out_beat_ready),
    .beat(out_beat),
    .beat_second_valid(out_second_valid)
  );

  // 128 to 64 unpacking
  logic skid_valid;
  logic half;
  logic prime;
  logic emit;
  logic high_present;
  logic [63:0] half_data;
  logic [7:0] half_keep;
  logic half_last;

  // an idle port also waits for the beat behind the head.
  // the second beat of a packet is read only after its head entry returns, so it would leave a gap
  assign prime = !out_tvalid && !half && !out_beat.last && !out_second_valid;
  assign emit = out_beat_valid && !skid_valid && !prime && !core_stop;
  assign high_present = !out_beat.last || out_beat.keep[8];
  assign half_last = out_beat.last && (half || !out_beat.keep[8]);
  assign half_data = half ? out_beat.data[127:64] : out_beat.data[63:0];
  assign half_keep = !half_last ? 8'hff : half ? out_beat.keep[15:8] : out_beat.keep[7:0];
  assign out_beat_ready = emit && (half || !high_present);

  always_ff @(posedge core_clk) begin
    if (srst) begin
      half <= 1'b0;
    end else if (emit) begin
      half <= !out_beat_ready;
    end
  end

  // out_tready reaches only the output register's clock gate and the two valid flops
  logic skid_clock;
  logic [63:0] skid_data;
  logic [7:0] skid_keep;
  logic skid_last;
  stream_t skid_stream;
  logic out_load;
  logic out_clock;

  ssb_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(emit || srst),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= half_data;
    skid_keep <= half_keep;
    skid_last <= half_last;
    skid_stream <= out_beat.tid;
  end

  assign out_load = (out_tready || !out_tvalid) && (skid_valid || emit);

  ssb_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load || srst),
    .scan_en(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_tdata <= skid_valid ? skid_data : half_data;
  end

  // sideband known from reset, so that the port shows no unknown control bit
  always_ff @(posedge out_clock) begin
    if (srst) begin
      out_tkeep <= '0;
      out_tlast <= 1'b0;
      out_tid <= '0;
    end else begin
      out_tkeep <= skid_valid ? skid_keep : half_keep;
      out_tlast <= skid_valid ? skid_last : half_last;
      out_tid <= skid_valid ? skid_stream : out_beat.tid;
    end
  end

  // the out port also stops when the core is about to reset, because a reset always follows core_stop
  always_ff @(posedge core_clk) begin
    if (srst || core_stop) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_tready || !out_tvalid) begin
        out_tvalid <= skid_valid || emit;
      end
      skid_valid <= out_tvalid && !out_tready && (skid_valid || emit);
    end
  end

endmodule
