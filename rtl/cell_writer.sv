module cell_writer
  import ssb_pkg::*;
#(
  parameter port_t PORT = 3'd0
)
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic link_down,

  input  logic beat_valid,
  output logic beat_ready,
  input  beat_t beat,

  output logic admit_valid,
  input  logic admit_ready,
  output stream_t admit_stream,
  input  logic admit_ok,
  input  drive_t admit_drive,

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
  output drive_t append_drive,
  output cell_t append_head,
  output cell_t append_tail,
  output logic [4:0] append_cells,

  output logic release_valid,
  input  logic release_ready,
  output cell_t release_cell,
  output port_t release_port,

  output logic refused_pulse,
  output logic oversize_pulse,
  output logic empty_pulse
);

  // usb_in drops an oversize packet whole, drive in ports cut it
  localparam bit DROP_WHOLE = PORT == port_t'(PORT_USB);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  logic [1:0] state;
  stream_t stream;
  drive_t drive;
  cell_t head;
  cell_t current_cell;
  logic [2:0] cell_beats;
  logic [6:0] cell_bytes;
  logic [4:0] cells;
  logic [6:0] packet_beats;
  logic spare_valid;
  cell_t spare;

  logic fin_valid;
  cell_t fin_head;
  cell_t fin_tail;
  logic [6:0] fin_bytes;
  logic fin_abort;
  logic [4:0] fin_cells;
  stream_t fin_stream;
  drive_t fin_drive;
  logic fin_entry_loaded;
  logic fin_idle_seen;
  logic entry_from_fin;

  logic drop_busy;
  logic drop_release;
  cell_t drop_cell;

  // keep is a contiguous run from bit 0, so the byte count comes from where the run ends
  function automatic logic [4:0] run_length(logic [15:0] keep);
    logic [15:0] run_end;
    logic [4:0] count;
    run_end = keep & ~{1'b0, keep[15:1]};
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count | (run_end[i] ? 5'(i + 1) : 5'd0);
    end
    return count;
  endfunction

  // beat decode
  logic [15:0] beat_keep;
  logic beat_last;
  logic [4:0] beat_bytes;
  logic beat_has_bytes;
  logic beat_abort;

  assign beat_keep = beat.keep;
  assign beat_last = beat.last;
  assign beat_bytes = beat_last ? run_length(beat_keep) : 5'd16;

  assign beat_has_bytes = !beat_last || beat_keep[0];
  assign beat_abort = DROP_WHOLE && beat.kind == KIND_ABORT;

  // admission at the first beat
  logic idle_beat;
  logic first_skip;
  logic admit_open;
  logic admit_done;

  assign idle_beat = beat_valid && state == IDLE;
  assign first_skip = idle_beat && (beat_abort || !beat_has_bytes);
  assign admit_open = DROP_WHOLE ? !fin_valid && !drop_busy : 1'b1;
  assign admit_valid = idle_beat && !first_skip && admit_open;
  assign admit_stream = beat.tid;
  assign admit_done = admit_valid && admit_ready;

  // beats of an admitted packet
  logic active_beat;
  logic discard_beat;
  logic packet_full;
  logic new_cell;
  logic boundary;
  logic end_free;
  logic write_free;
  logic write_open;
  logic entry_free;
  logic drop_now;
  logic cut_now;
  logic close_now;
  logic data_now;
  logic data_end;
  logic end_now;
  logic end_release;
  logic end_beat;
  cell_t target_cell;

  assign active_beat = beat_valid && state == ACTIVE;
  assign discard_beat = beat_valid && state == DISCARD;
  assign packet_full = packet_beats == 7'd64;
  assign new_cell = cell_beats == 3'd0 || cell_beats == 3'd4;
  assign boundary = cell_beats == 3'd4;
  assign end_free = !fin_valid && !release_valid;
  assign write_free = !write_valid || write_ready;
  // the next packet's first write waits for write_idle, so that idle covers exactly the finished packet before its append
  assign write_open = !fin_valid || fin_idle_seen || (!write_valid && write_idle);
  assign entry_free = (!entry_write_valid || entry_write_ready) && !(fin_valid && !fin_entry_loaded);

  assign drop_now = active_beat && DROP_WHOLE && (beat_abort || (packet_full && beat_has_bytes));
  assign cut_now = active_beat && !DROP_WHOLE && packet_full && beat_has_bytes && end_free;
  assign close_now = active_beat && !beat_abort && !beat_has_bytes && end_free;
  assign data_now = active_beat && !beat_abort && beat_has_bytes && !packet_full
                    && write_free && write_open
                    && (!new_cell || spare_valid)
                    && (!boundary || entry_free)
                    && (!beat.last || end_free);
  assign data_end = data_now && beat.last;
  assign end_now = cut_now || close_now || data_end;
  assign end_release = (cut_now || close_now) && (spare_valid || alloc_grant);
  // superset of end_now and drop_now for the clock gates
  assign end_beat = active_beat && (beat_last || beat_abort || packet_full);
  assign target_cell = new_cell ? spare : current_cell;

  assign beat_ready = first_skip || (admit_done && !admit_ok) || discard_beat || drop_now || cut_now || close_now || data_now;

  // packet state moves only on a beat
  logic packet_clock;

  ssb_clock_gate u_packet_gate (
    .clk(core_clk),
    .enable(beat_valid || srst),
    .scan_en(scan_en),
    .gated_clk(packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    if (srst) begin
      state <= IDLE;
    end else if (first_skip && !beat.last) begin
      state <= DISCARD;
    end else if (admit_done) begin
      state <= admit_ok ? ACTIVE : beat.last ? IDLE : DISCARD;
    end else if (discard_beat && beat.last) begin
      state <= IDLE;
    end else if (drop_now || cut_now) begin
      state <= beat.last ? IDLE : DISCARD;
    end else if (close_now || data_end) begin
      state <= IDLE;
    end
  end

  // packet and cell counters
  always_ff @(posedge packet_clock) begin
    if (srst) begin
      cells <= '0;
      cell_beats <= '0;
      packet_beats <= '0;
    end else if (admit_done) begin
      cells <= '0;
      cell_beats <= '0;
      packet_beats <= '0;
    end else if (data_now) begin
      packet_beats <= packet_beats + 7'd1;
      if (new_cell) begin
        cells <= cells + 5'd1;
        cell_beats <= 3'd1;
      end else begin
        cell_beats <= cell_beats + 3'd1;
      end
    end
  end

  always_ff @(posedge packet_clock) begin
    if (admit_done) begin
      stream <= beat.tid;
      drive <= admit_drive;
    end
    if (data_now) begin
      current_cell <= target_cell;
      cell_bytes <= new_cell ? 7'(beat_bytes) : cell_bytes + 7'(beat_bytes);
      if (cells == 5'd0) begin
        head <= spare;
      end
    end
  end

  // cell requests at the packet start and when a cell fills
  assign alloc_request = state == ACTIVE && !spare_valid && new_cell && cells != 5'd16;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      spare_valid <= 1'b0;
    end else if (end_now || drop_now || (data_now && new_cell)) begin
      spare_valid <= 1'b0;
    end else if (alloc_grant) begin
      spare_valid <= 1'b1;
    end
  end

  // a grant only comes with a request
  logic spare_clock;

  ssb_clock_gate u_spare_gate (
    .clk(core_clk),
    .enable(alloc_request || srst),
    .scan_en(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    if (alloc_grant) begin
      spare <= alloc_cell;
    end
  end

  // bank write
  logic write_clock;

  ssb_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(data_now || srst),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bank <= target_cell[2:0];
    write_row <= {target_cell[8:3], new_cell ? 2'd0 : cell_beats[1:0]};
    write_data <= beat.data;
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      write_valid <= 1'b0;
    end else if (data_now) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  // entry writes
  logic fin_entry_load;
  logic front_entry_load;
  cell_t entry_next;
  logic entry_eop;
  logic [6:0] entry_bytes;
  stream_t entry_stream;
  logic entry_abort;

  assign fin_entry_load = fin_valid && !fin_entry_loaded && (!entry_write_valid || entry_write_ready);
  assign front_entry_load = data_now && boundary;

  logic entry_clock;

  ssb_clock_gate u_entry_gate (
    .clk(core_clk),
    .enable((fin_valid && !fin_entry_loaded) || (active_beat && boundary) || srst),
    .scan_en(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge core_clk) begin
    if (srst) begin
      entry_write_valid <= 1'b0;
      entry_from_fin <= 1'b0;
    end else if (fin_entry_load) begin
      entry_write_valid <= 1'b1;
      entry_from_fin <= 1'b1;
    end else if (front_entry_load) begin
      entry_write_valid <= 1'b1;
      entry_from_fin <= 1'b0;
    end else if (entry_write_ready) begin
      entry_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge entry_clock) begin
    if (fin_entry_load) begin
      entry_write_cell <= fin_tail;
      entry_next <= '0;
      entry_eop <= 1'b1;
      entry_bytes <= fin_bytes;
      entry_stream <= fin_stream;
      entry_abort <= fin_abort;
    end else if (front_entry_load) begin
      entry_write_cell <= current_cell;
      entry_next <= spare;
      entry_eop <= 1'b0;
      entry_bytes <= 7'd64;
      entry_stream <= stream;
      entry_abort <= 1'b0;
    end
  end

  assign entry_write_data = {4'd0, entry_abort, PORT, entry_stream, entry_bytes, entry_eop, entry_next};

  // finished packet waiting for its append
  always_ff @(posedge core_clk) begin
    if (srst) begin
      fin_valid <= 1'b0;
    end else if (end_now) begin
      fin_valid <= 1'b1;
    end else if (append_valid && append_ready) begin
      fin_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      fin_entry_loaded <= 1'b0;
      fin_idle_seen <= 1'b0;
    end else if (end_now) begin
      fin_entry_loaded <= 1'b0;
      fin_idle_seen <= 1'b0;
    end else begin
      if (fin_entry_load) begin
        fin_entry_loaded <= 1'b1;
      end
      if (!write_valid && write_idle) begin
        fin_idle_seen <= 1'b1;
      end
    end
  end

  // release_cell shares this gate, so it also opens for a whole-packet drop
  logic fin_clock;

  ssb_clock_gate u_fin_gate (
    .clk(core_clk),
    .enable(end_beat || drop_busy || srst),
    .scan_en(scan_en),
    .gated_clk(fin_clock)
  );

  always_ff @(posedge fin_clock) begin
    if (end_now) begin
      fin_head <= cells == 5'd0 ? spare : head;
      fin_tail <= data_end ? target_cell : current_cell;
      fin_bytes <= !data_end ? cell_bytes : new_cell ? 7'(beat_bytes) : cell_bytes + 7'(beat_bytes);
      fin_abort <= cut_now;
      fin_cells <= data_end && new_cell ? cells + 5'd1 : cells;
      fin_stream <= stream;
      fin_drive <= drive;
    end
  end

  assign append_valid = fin_valid && fin_entry_loaded && !(entry_write_valid && entry_from_fin) && !release_valid && fin_idle_seen;
  assign append_stream = fin_stream;
  assign append_drive = fin_drive;
  assign append_head = fin_head;
  assign append_tail = fin_tail;
  assign append_cells = fin_cells;

  // releases of unused and dropped cells
  always_ff @(posedge core_clk) begin
    if (srst) begin
      release_valid <= 1'b0;
    end else if (end_release || drop_release) begin
      release_valid <= 1'b1;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge fin_clock) begin
    if (end_release) begin
      release_cell <= spare_valid ? spare : alloc_cell;
    end else if (drop_release) begin
      release_cell <= drop_cell;
    end
  end

  assign release_port = PORT;

  // whole-packet drop
  if (DROP_WHOLE) begin : g_drop
    cell_t list [CELLS_PER_PACKET];
    logic [4:0] count;
    logic [4:0] index;
    logic idle_seen;
    logic extra;

    assign extra = spare_valid || alloc_grant;
    assign drop_release = drop_busy && idle_seen && !entry_write_valid && (!release_valid || release_ready) && index != count;
    assign drop_cell = list[index[3:0]];

    logic list_clock;

    ssb_clock_gate u_list_gate (
      .clk(core_clk),
      .enable((active_beat && new_cell) || end_beat || srst),
      .scan_en(scan_en),
      .gated_clk(list_clock)
    );

    always_ff @(posedge list_clock) begin
      if (data_now && new_cell) begin
        list[cells[3:0]] <= spare;
      end else if (drop_now && extra) begin
        list[cells[3:0]] <= spare_valid ? spare : alloc_cell;
      end
    end

    // idle_seen also sets outside a drop, so the gate stays open while it is clear
    logic drop_clock;

    ssb_clock_gate u_drop_gate (
      .clk(core_clk),
      .enable(end_beat || drop_busy || !idle_seen || srst),
      .scan_en(scan_en),
      .gated_clk(drop_clock)
    );

    always_ff @(posedge drop_clock) begin
      if (srst) begin
        drop_busy <= 1'b0;
        count <= '0;
        index <= '0;
        idle_seen <= 1'b0;
      end else if (drop_now) begin
        drop_busy <= 1'b1;
        count <= cells + 5'(extra);
        index <= '0;
        idle_seen <= 1'b0;
      end else begin
        if (!write_valid && write_idle) begin
          idle_seen <= 1'b1;
        end
        if (drop_release) begin
          index <= index + 5'd1;
        end
        if (drop_busy && index == count && !release_valid) begin
          drop_busy <= 1'b0;
        end
      end
    end
  end else begin : g_no_drop
    assign drop_busy = 1'b0;
    assign drop_release = 1'b0;
    assign drop_cell = '0;
  end

  // error pulses
  // a packet refused while the link is down was cut by the usb reset, not sent without credit
  always_ff @(posedge core_clk) begin
    if (srst) begin
      refused_pulse <= 1'b0;
      oversize_pulse <= 1'b0;
      empty_pulse <= 1'b0;
    end else begin
      refused_pulse <= admit_done && !admit_ok && !link_down;
      oversize_pulse <= (drop_now && !beat_abort) || cut_now;
      empty_pulse <= first_skip && !beat_abort;
    end
  end

endmodule
