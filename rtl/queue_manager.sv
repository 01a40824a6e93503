module queue_manager
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic usb_link_down,

  input  logic [WRITE_PORTS-1:0] admit_valid,
  output logic [WRITE_PORTS-1:0] admit_ready,
  input  stream_t [WRITE_PORTS-1:0] admit_stream,
  output logic [WRITE_PORTS-1:0] admit_ok,
  output drive_t admit_drive,
  input  logic [DRIVES-1:0] admit_void,

  input  logic [WRITE_PORTS-1:0] append_valid,
  output logic [WRITE_PORTS-1:0] append_ready,
  input  stream_t [WRITE_PORTS-1:0] append_stream,
  input  drive_t append_drive,
  input  cell_t [WRITE_PORTS-1:0] append_head,
  input  cell_t [WRITE_PORTS-1:0] append_tail,
  input  logic [WRITE_PORTS-1:0][4:0] append_cells,

  input  logic [WRITE_PORTS-1:0] alloc_grant,
  input  logic released_valid,
  input  port_t released_port,
  input  logic [3:0] released_channel,

  output logic [DRIVES-1:0] queue_valid,
  output cell_t [DRIVES-1:0] queue_head,

  input  logic descriptor_valid,
  output logic descriptor_ready,
  input  stream_t descriptor_stream,
  output logic descriptor_response_valid,
  output cell_t descriptor_head,
  output logic [7:0] descriptor_packets,

  input  logic [READ_PORTS-1:0] remove_valid,
  output logic [READ_PORTS-1:0] remove_ready,
  input  stream_t remove_stream,
  input  cell_t [READ_PORTS-1:0] remove_last,
  output logic [READ_PORTS-1:0] remove_done,
  output cell_t remove_next_head,

  output logic link_valid,
  input  logic link_ready,
  output cell_t link_cell,
  output cell_t link_next,

  output logic chain_valid,
  input  logic chain_ready,
  output cell_t chain_cell,
  input  logic chain_response_valid,
  input  entry_t chain_response_entry,

  // each group of sixteen flags has its own clock gate
  /* verilator lint_off MULTIDRIVEN */
  output logic [STREAMS-1:0] nonempty,
  /* verilator lint_on MULTIDRIVEN */

  input  count_t [WRITE_PORTS-1:0] quota,
  input  logic [2*STREAMS-1:0] stream_map,
  output count_t [WRITE_PORTS-1:0] held,
  output count_t [DRIVES-1:0] out_committed,
  output logic [DRIVES-1:0][4:0] in_packet_rest,

  output logic credit_valid,
  input  logic credit_ready,
  output drive_t credit_drive,
  output logic [3:0] credit_count,
  output logic credit_restore
);

  localparam int OPERATION_SOURCES = WRITE_PORTS + READ_PORTS;
  localparam logic [3:0] CHANNEL_USB_WRITER = 4'(READ_PORTS + PORT_USB);

  typedef struct packed {
    cell_t head;
    logic [9:0] packets;
    cell_t tail;
    drive_t drive;
  } descriptor_t;

  typedef struct packed {
    logic remove;
    logic stream_operation;
    logic [2:0] channel;
    stream_t stream;
    drive_t drive;
    cell_t head;
    cell_t tail;
  } operation_t;

  // cell counts and streams that only the cell entries need
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WRITE_PORTS-1:0][4:0] unused_cells;
  stream_t unused_usb_stream;
  stream_t [WRITE_PORTS-1:1] unused_drive_stream;
  entry_t unused_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_cells = append_cells;
  assign unused_usb_stream = append_stream[PORT_USB];
  assign unused_drive_stream = admit_stream[WRITE_PORTS-1:1];
  assign unused_entry = chain_response_entry;

  // held cells per write port
  // alloc_grant is an arbiter output, taken as is because the counters
  // behind it add a 10-bit step and stay the longer path
  logic held_clock;

  ssb_clock_gate u_held_gate (
    .clk(core_clk),
    .enable((alloc_grant != '0) || released_valid || (admit_valid != '0) || (append_valid != '0) || srst),
    .scan_en(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (srst) begin
      held <= '0;
    end else begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (alloc_grant[port] && !(released_valid && (released_port == 3'(port)))) begin
          held[port] <= held[port] + 1'b1;
        end else if (!alloc_grant[port] && released_valid && (released_port == 3'(port))) begin
          held[port] <= held[port] - 1'b1;
        end
      end
    end
  end

  // admission of drive in packets against the quota
  for (genvar port = 1; port < WRITE_PORTS; port++) begin : g_drive_admission
    assign admit_ready[port] = ({1'b0, held[port]} + 11'd16) <= {1'b0, quota[port]};
    assign admit_ok[port] = 1'b1;
  end

  // admission of usb_in packets against the drive's credits
  // A packet whose first beat was taken on usb_in before its drive's restore
  // event was taken on usb_out is refused, since it was sent on a credit from
  // before the reset.
  logic [DRIVES-1:0][3:0] credits;
  logic usb_admit;
  logic usb_consume;

  assign admit_drive = stream_map[2 * admit_stream[PORT_USB] +: 2];
  assign admit_ready[PORT_USB] = 1'b1;
  assign admit_ok[PORT_USB] = !usb_link_down && !admit_void[admit_drive] && (credits[admit_drive] != '0);
  assign usb_admit = admit_valid[PORT_USB];
  assign usb_consume = usb_admit && admit_ok[PORT_USB];

  // the usb_in packet in progress and the cells of each drive's bulk-out packets
  logic open_valid;
  drive_t open_drive;
  logic [4:0] open_cells;
  logic usb_writer_release;
  count_t [DRIVES-1:0] held_out;

  assign usb_writer_release = released_valid && (released_channel == CHANNEL_USB_WRITER);

  // a dropped packet ends when the writer has returned every cell it took
  always_ff @(posedge held_clock) begin
    if (srst) begin
      open_valid <= 1'b0;
      open_drive <= '0;
      open_cells <= '0;
    end else if (usb_admit) begin
      open_valid <= usb_consume;
      if (usb_consume) begin
        open_drive <= admit_drive;
        open_cells <= '0;
      end
    end else begin
      if (append_valid[PORT_USB] && append_ready[PORT_USB]) begin
        open_valid <= 1'b0;
      end else if (usb_writer_release && !alloc_grant[PORT_USB] && (open_cells == 5'd1)) begin
        open_valid <= 1'b0;
      end
      if (alloc_grant[PORT_USB] && !usb_writer_release) begin
        open_cells <= open_cells + 1'b1;
      end else if (!alloc_grant[PORT_USB] && usb_writer_release && (open_cells != '0)) begin
        open_cells <= open_cells - 1'b1;
      end
    end
  end

  always_ff @(posedge held_clock) begin
    if (srst) begin
      held_out <= '0;
    end else begin
      for (int drive = 0; drive < DRIVES; drive++) begin
        logic taken;
        logic returned;
        taken = alloc_grant[PORT_USB] && (open_drive == 2'(drive));
        returned = released_valid && (released_port == 3'(PORT_USB))
          && ((released_channel == 4'(drive + 1)) || (usb_writer_release && (open_drive == 2'(drive))));
        if (taken && !returned) begin
          held_out[drive] <= held_out[drive] + 1'b1;
        end else if (!taken && returned) begin
          held_out[drive] <= held_out[drive] - 1'b1;
        end
      end
    end
  end

  // bulk-out cells held or reserved by credits and the packet in progress
  always_comb begin
    for (int drive = 0; drive < DRIVES; drive++) begin
      logic [4:0] rest;
      rest = (open_valid && (open_drive == 2'(drive))) ? 5'd16 - open_cells : 5'd0;
      out_committed[drive] = held_out[drive] + {2'd0, credits[drive], 4'd0} + 10'(rest);
    end
  end

  // cells that each drive in packet in progress can still take
  // A drive port admits its next packet before the append of the one before,
  // so the packets admitted and not yet appended are counted, up to two.
  logic [DRIVES-1:0][1:0] in_pending;
  logic [DRIVES-1:0][4:0] in_cells;

  always_ff @(posedge held_clock) begin
    if (srst) begin
      in_pending <= '0;
      in_cells <= '0;
    end else begin
      for (int drive = 0; drive < DRIVES; drive++) begin
        logic admitted;
        logic appended;
        admitted = admit_valid[drive + 1] && admit_ready[drive + 1];
        appended = append_valid[drive + 1] && append_ready[drive + 1];
        if (admitted && !appended) begin
          in_pending[drive] <= in_pending[drive] + 1'b1;
        end else if (!admitted && appended) begin
          in_pending[drive] <= in_pending[drive] - 1'b1;
        end
        if (admitted) begin
          in_cells[drive] <= '0;
        end else if (alloc_grant[drive + 1]) begin
          in_cells[drive] <= in_cells[drive] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int drive = 0; drive < DRIVES; drive++) begin
      in_packet_rest[drive] = (in_pending[drive] != '0) ? 5'd16 - in_cells[drive] : 5'd0;
    end
  end

  // credits that each drive's share can cover now
  count_t share;
  logic [3:0] credit_limit;
  logic [DRIVES-1:0][3:0] credit_room;
  logic [DRIVES-1:0] credit_wanted;

  assign share = {2'd0, quota[PORT_USB][9:2]};
  assign credit_limit = share[7:4];

  always_comb begin
    for (int drive = 0; drive < DRIVES; drive++) begin
      logic [11:0] reserved;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] available;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0] fit;
      logic [3:0] headroom;
      reserved = {2'd0, held_out[drive]} + {3'd0, 5'(credits[drive]) + 5'(open_valid && (open_drive == 2'(drive))), 4'd0};
      available = {2'd0, share} - reserved;
      // the share is at most 255 cells, so a nonnegative remainder fits in eight bits
      fit = available[11] ? 4'd0 : available[7:4];
      headroom = (credit_limit > credits[drive]) ? (credit_limit - credits[drive]) : 4'd0;
      credit_room[drive] = (fit < headroom) ? fit : headroom;
      credit_wanted[drive] = credit_room[drive] != '0;
    end
  end

  // credit events, restores for drives 0 to 3 first
  logic restore_pending;
  drive_t restore_drive;
  logic event_free;
  logic [DRIVES-1:0] increment_grant;
  logic increment_load;
  logic restore_load;
  drive_t event_drive;

  assign event_free = !credit_valid || credit_ready;
  assign restore_load = event_free && restore_pending && !usb_link_down;
  assign increment_load = event_free && !restore_pending && !usb_link_down && (credit_wanted != '0);

  alloc_arbiter #(
    .WIDTH(DRIVES)
  ) u_credit_arbiter (
    .core_clk(core_clk),
    .srst(srst),
    .request(credit_wanted),
    .advance(increment_load),
    .grant(increment_grant)
  );

  always_comb begin
    event_drive = restore_drive;
    if (!restore_pending) begin
      event_drive = '0;
      for (int drive = 0; drive < DRIVES; drive++) begin
        event_drive |= 2'(drive) & {2{increment_grant[drive]}};
      end
    end
  end

  // a waiting event is withdrawn when the link goes down, because restores replace it
  always_ff @(posedge core_clk) begin
    if (srst || usb_link_down) begin
      credit_valid <= 1'b0;
      credit_drive <= '0;
      credit_count <= '0;
      credit_restore <= 1'b0;
      restore_pending <= 1'b1;
      restore_drive <= '0;
    end else if (event_free) begin
      credit_valid <= restore_load || increment_load;
      credit_drive <= event_drive;
      credit_count <= credit_room[event_drive];
      credit_restore <= restore_pending;
      if (restore_load) begin
        restore_drive <= restore_drive + 1'b1;
        if (restore_drive == 2'(DRIVES - 1)) begin
          restore_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst || usb_link_down) begin
      credits <= '0;
    end else begin
      for (int drive = 0; drive < DRIVES; drive++) begin
        logic [3:0] issued;
        logic used;
        issued = ((restore_load || increment_load) && (event_drive == 2'(drive))) ? credit_room[drive] : 4'd0;
        used = usb_consume && (admit_drive == 2'(drive));
        credits[drive] <= credits[drive] + issued - 4'(used);
      end
    end
  end

  // operation select
  logic issue_valid;
  operation_t issue_operation;
  logic issue_chain_sent;
  logic issue_advance;
  logic [OPERATION_SOURCES-1:0] operation_grant;
  operation_t selected;
  logic operation_clock;

  ssb_clock_gate u_operation_gate (
    .clk(core_clk),
    .enable((!issue_valid && ((remove_valid != '0) || (append_valid != '0))) || srst),
    .scan_en(scan_en),
    .gated_clk(operation_clock)
  );

  alloc_arbiter #(
    .WIDTH(OPERATION_SOURCES)
  ) u_operation_arbiter (
    .core_clk(operation_clock),
    .srst(srst),
    .request({remove_valid, append_valid} & {OPERATION_SOURCES{!issue_valid}}),
    .advance(1'b1),
    .grant(operation_grant)
  );

  assign append_ready = operation_grant[WRITE_PORTS-1:0];
  assign remove_ready = operation_grant[OPERATION_SOURCES-1:WRITE_PORTS];

  always_comb begin
    selected = '0;
    for (int port = 0; port < WRITE_PORTS; port++) begin
      if (operation_grant[port]) begin
        selected.remove = 1'b0;
        selected.stream_operation = port != PORT_USB;
        selected.channel = 3'(port);
        selected.stream = append_stream[port];
        selected.drive = (port == PORT_USB) ? append_drive : 2'(port - 1);
        selected.head = append_head[port];
        selected.tail = append_tail[port];
      end
    end
    for (int port = 0; port < READ_PORTS; port++) begin
      if (operation_grant[WRITE_PORTS + port]) begin
        selected.remove = 1'b1;
        selected.stream_operation = port == 0;
        selected.channel = 3'(port);
        selected.stream = remove_stream;
        selected.drive = 2'(port - 1);
        selected.tail = remove_last[port];
      end
    end
  end

  logic issue_clock;

  ssb_clock_gate u_issue_gate (
    .clk(core_clk),
    .enable(!issue_valid || srst),
    .scan_en(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (srst) begin
      issue_operation <= '0;
    end else begin
      issue_operation <= selected;
    end
  end

  // next-head reads, at most two owed to operations in flight
  logic [1:0] chain_owed;
  logic chain_fire;
  logic finish_valid;
  operation_t finish_operation;
  logic finish_done;
  logic consume_next;

  assign chain_valid = issue_valid && issue_operation.remove && !issue_chain_sent && (chain_owed != 2'd2);
  assign chain_cell = issue_operation.tail;
  assign chain_fire = chain_valid && chain_ready;
  assign consume_next = finish_done && finish_operation.remove;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      chain_owed <= '0;
    end else if (chain_fire && !consume_next) begin
      chain_owed <= chain_owed + 1'b1;
    end else if (!chain_fire && consume_next) begin
      chain_owed <= chain_owed - 1'b1;
    end
  end

  logic [1:0] next_count;
  cell_t [1:0] next_queue;
  logic next_available;
  cell_t next_read;

  assign next_available = (next_count != '0) || chain_response_valid;
  assign next_read = (next_count != '0) ? next_queue[0] : chain_response_entry.next;

  // next-head clock, also for the tail links and remove answers below
  logic next_clock;

  ssb_clock_gate u_next_queue_gate (
    .clk(core_clk),
    .enable(finish_valid || chain_response_valid || (remove_done != '0) || srst),
    .scan_en(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (srst) begin
      next_count <= '0;
      next_queue <= '0;
    end else if (consume_next) begin
      next_queue[0] <= next_queue[1];
      if (chain_response_valid && (next_count == 2'd2)) begin
        next_queue[1] <= chain_response_entry.next;
      end else if (chain_response_valid && (next_count == 2'd1)) begin
        next_queue[0] <= chain_response_entry.next;
      end else if (!chain_response_valid && (next_count != '0)) begin
        next_count <= next_count - 1'b1;
      end
    end else if (chain_response_valid) begin
      next_queue[next_count[0]] <= chain_response_entry.next;
      next_count <= next_count + 1'b1;
    end
  end

  // descriptor memory: packer reads first, then the write buffer, then operation reads
  logic packer_read_now;
  stream_t packer_read_stream;
  logic packer_response;
  stream_t packer_response_stream;
  logic buffer_valid;
  stream_t buffer_stream;
  descriptor_t buffer_descriptor;
  logic drain_now;
  logic operation_read_now;
  logic [1:0] descriptor_enable;
  logic descriptor_write;
  logic [1:0][6:0] descriptor_address;
  logic [1:0][63:0] descriptor_write_data;
  logic [1:0][63:0] descriptor_read_data;
  descriptor_t stored_descriptor;

  assign drain_now = buffer_valid && !packer_read_now;
  assign operation_read_now = issue_advance && issue_operation.stream_operation;
  assign descriptor_enable[0] = packer_read_now || drain_now || operation_read_now;
  assign descriptor_enable[1] = drain_now || operation_read_now;
  assign descriptor_write = drain_now;

  always_comb begin
    if (packer_read_now) begin
      descriptor_address[0] = packer_read_stream;
    end else if (drain_now) begin
      descriptor_address[0] = buffer_stream;
    end else begin
      descriptor_address[0] = issue_operation.stream;
    end
    descriptor_address[1] = drain_now ? buffer_stream : issue_operation.stream;
  end

  // head and count in the first memory, so that a packer read wakes only that one
  assign descriptor_write_data[0] = {45'd0, buffer_descriptor.packets, buffer_descriptor.head};
  assign descriptor_write_data[1] = {53'd0, buffer_descriptor.drive, buffer_descriptor.tail};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] descriptor_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign descriptor_spare = descriptor_read_data;
  assign stored_descriptor.head = descriptor_read_data[0][8:0];
  assign stored_descriptor.packets = descriptor_read_data[0][18:9];
  assign stored_descriptor.tail = descriptor_read_data[1][8:0];
  assign stored_descriptor.drive = descriptor_read_data[1][10:9];

  // descriptor clocks
  // operation_read_now waits on issue_advance, which comes late, so the
  // gates open on any pending operation instead
  logic [1:0] descriptor_clock_enable;
  logic [1:0] descriptor_clk;

  assign descriptor_clock_enable[0] = packer_read_now || buffer_valid || (issue_valid && issue_operation.stream_operation);
  assign descriptor_clock_enable[1] = buffer_valid || (issue_valid && issue_operation.stream_operation);

  ssb_clock_gate u_descriptor_gate [1:0] (
    .clk(core_clk),
    .enable(descriptor_clock_enable),
    .scan_en(scan_en),
    .gated_clk(descriptor_clk)
  );

  ssb_sram_128x64 u_descriptor [1:0] (
    .clk(descriptor_clk),
    .enable(descriptor_enable),
    .write({2{descriptor_write}}),
    .address(descriptor_address),
    .write_data(descriptor_write_data),
    .read_data(descriptor_read_data)
  );

  // packer reads: request registered, memory read, data out
  logic packer_hit;
  logic [9:0] packer_packets;

  assign descriptor_ready = 1'b1;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      packer_read_now <= 1'b0;
      packer_read_stream <= '0;
      packer_response <= 1'b0;
      packer_response_stream <= '0;
    end else begin
      packer_read_now <= descriptor_valid;
      packer_read_stream <= descriptor_stream;
      packer_response <= packer_read_now;
      packer_response_stream <= packer_read_stream;
    end
  end

  assign packer_hit = buffer_valid && (buffer_stream == packer_response_stream);
  assign packer_packets = packer_hit ? buffer_descriptor.packets : stored_descriptor.packets;
  assign descriptor_response_valid = packer_response;
  assign descriptor_head = packer_hit ? buffer_descriptor.head : stored_descriptor.head;

  always_comb begin
    descriptor_packets = '0;
    if (nonempty[packer_response_stream]) begin
      descriptor_packets = (packer_packets > 10'd255) ? 8'd255 : packer_packets[7:0];
    end
  end

  // an operation reads only once the one ahead has finished, so that the read sees its result
  logic capture_valid;
  operation_t capture_operation;
  logic issue_port_free;

  assign issue_port_free = !issue_operation.stream_operation || (!packer_read_now && !buffer_valid);
  assign issue_advance = issue_valid && !capture_valid && (!finish_valid || finish_done) && issue_port_free
    && (!issue_operation.remove || issue_chain_sent || chain_fire);

  always_ff @(posedge core_clk) begin
    if (srst) begin
      issue_valid <= 1'b0;
      issue_chain_sent <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (issue_advance) begin
        issue_valid <= 1'b0;
      end else if (operation_grant != '0) begin
        issue_valid <= 1'b1;
      end
      if (issue_advance) begin
        issue_chain_sent <= 1'b0;
      end else if (chain_fire) begin
        issue_chain_sent <= 1'b1;
      end
      capture_valid <= issue_advance;
    end
  end

  // drive queues
  logic [DRIVES-1:0] drive_queue_valid;
  cell_t [DRIVES-1:0] drive_queue_head;
  cell_t [DRIVES-1:0] drive_queue_tail;
  logic [DRIVES-1:0][9:0] drive_queue_packets;

  assign queue_valid = drive_queue_valid;
  assign queue_head = drive_queue_head;

  // capture the descriptor, from the write buffer when that is newer
  logic capture_clock;
  descriptor_t capture_descriptor;
  logic capture_nonempty;
  logic finish_nonempty;
  descriptor_t finish_descriptor;

  ssb_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(issue_advance || srst),
    .scan_en(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (srst) begin
      capture_operation <= '0;
    end else begin
      capture_operation <= issue_operation;
    end
  end

  always_comb begin
    if (capture_operation.stream_operation) begin
      capture_nonempty = nonempty[capture_operation.stream];
      if (buffer_valid && (buffer_stream == capture_operation.stream)) begin
        capture_descriptor = buffer_descriptor;
      end else begin
        capture_descriptor = stored_descriptor;
      end
    end else begin
      capture_nonempty = drive_queue_valid[capture_operation.drive];
      capture_descriptor.head = drive_queue_head[capture_operation.drive];
      capture_descriptor.packets = drive_queue_packets[capture_operation.drive];
      capture_descriptor.tail = drive_queue_tail[capture_operation.drive];
      capture_descriptor.drive = capture_operation.drive;
    end
  end

  logic finish_clock;

  ssb_clock_gate u_finish_gate (
    .clk(core_clk),
    .enable(capture_valid || srst),
    .scan_en(scan_en),
    .gated_clk(finish_clock)
  );

  always_ff @(posedge finish_clock) begin
    if (srst) begin
      finish_operation <= '0;
      finish_descriptor <= '0;
      finish_nonempty <= 1'b0;
    end else begin
      finish_operation <= capture_operation;
      finish_descriptor <= capture_descriptor;
      finish_nonempty <= capture_nonempty;
    end
  end

  // finish: tail link, next head, result
  logic finish_needs_link;
  logic finish_buffer_free;
  logic last_link_valid;
  cell_t last_link_cell;
  cell_t last_link_next;
  cell_t new_head;
  descriptor_t result;
  logic result_nonempty;

  assign finish_needs_link = !finish_operation.remove && finish_nonempty;
  assign finish_buffer_free = !finish_operation.stream_operation || !buffer_valid || !packer_read_now;
  assign link_valid = finish_valid && finish_needs_link && finish_buffer_free;
  assign link_cell = finish_descriptor.tail;
  assign link_next = finish_operation.head;
  assign finish_done = finish_valid && finish_buffer_free && (!finish_needs_link || link_ready) && (!finish_operation.remove || next_available);

  // a link accepted with or after this remove's read is not in the read data
  assign new_head = (last_link_valid && (last_link_cell == finish_operation.tail)) ? last_link_next : next_read;

  always_comb begin
    result = finish_descriptor;
    if (!finish_operation.remove) begin
      result.drive = finish_operation.drive;
      result.tail = finish_operation.tail;
      if (finish_nonempty) begin
        result.packets = finish_descriptor.packets + 1'b1;
      end else begin
        result.head = finish_operation.head;
        result.packets = 10'd1;
      end
      result_nonempty = 1'b1;
    end else begin
      result.head = new_head;
      result.packets = finish_descriptor.packets - 1'b1;
      result_nonempty = finish_nonempty && (finish_descriptor.packets != 10'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= capture_valid || (finish_valid && !finish_done);
    end
  end

  always_ff @(posedge next_clock) begin
    if (srst) begin
      last_link_valid <= 1'b0;
      last_link_cell <= '0;
      last_link_next <= '0;
    end else begin
      if (link_valid && link_ready) begin
        last_link_valid <= 1'b1;
        last_link_cell <= link_cell;
        last_link_next <= link_next;
      end
    end
  end

  // write buffer
  logic buffer_load;
  logic buffer_clock;

  assign buffer_load = finish_done && finish_operation.stream_operation && result_nonempty;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (drain_now) begin
      buffer_valid <= 1'b0;
    end
  end

  ssb_clock_gate u_buffer_gate (
    .clk(core_clk),
    .enable(buffer_load || srst),
    .scan_en(scan_en),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (srst) begin
      buffer_stream <= '0;
      buffer_descriptor <= '0;
    end else begin
      buffer_stream <= finish_operation.stream;
      buffer_descriptor <= result;
    end
  end

  // stream flags
  for (genvar group = 0; group < STREAMS / 16; group++) begin : g_nonempty
    logic group_hit;
    logic nonempty_clock;

    assign group_hit = finish_operation.stream_operation && (finish_operation.stream[6:4] == 3'(group));

    ssb_clock_gate u_nonempty_gate (
      .clk(core_clk),
      .enable((finish_valid && group_hit) || srst),
      .scan_en(scan_en),
      .gated_clk(nonempty_clock)
    );

    always_ff @(posedge nonempty_clock) begin
      if (srst) begin
        nonempty[group*16 +: 16] <= '0;
      end else if (finish_done && group_hit) begin
        for (int index = 0; index < 16; index++) begin
          if (finish_operation.stream[3:0] == 4'(index)) begin
            nonempty[group*16 + index] <= result_nonempty;
          end
        end
      end
    end
  end

  for (genvar drive = 0; drive < DRIVES; drive++) begin : g_drive_queue
    logic update;
    logic queue_clock;
    cell_t head;
    cell_t tail;
    logic [9:0] packets;

    assign drive_queue_head[drive] = head;
    assign drive_queue_tail[drive] = tail;
    assign drive_queue_packets[drive] = packets;

    assign update = finish_done && !finish_operation.stream_operation && (finish_operation.drive == 2'(drive));

    always_ff @(posedge core_clk) begin
      if (srst) begin
        drive_queue_valid[drive] <= 1'b0;
      end else if (update) begin
        drive_queue_valid[drive] <= result_nonempty;
      end
    end

    ssb_clock_gate u_queue_gate (
      .clk(core_clk),
      .enable(update || srst),
      .scan_en(scan_en),
      .gated_clk(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (srst) begin
        head <= '0;
        tail <= '0;
        packets <= '0;
      end else if (result_nonempty) begin
        head <= result.head;
        tail <= result.tail;
        packets <= result.packets;
      end
    end
  end

  // remove answered the cycle after the queue or stream has moved
  always_ff @(posedge next_clock) begin
    if (srst) begin
      remove_done <= '0;
    end else begin
      remove_done <= '0;
      if (consume_next) begin
        remove_done[finish_operation.channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      remove_next_head <= '0;
    end else begin
      remove_next_head <= new_head;
    end
  end

endmodule
