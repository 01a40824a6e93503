module alloc_tb;
  import ssb_pkg::*;

  localparam int RELEASE_CHANNELS = READ_PORTS + WRITE_PORTS;
  localparam int CHAIN_CHANNELS = READ_PORTS + 1;
  localparam int QUEUE_CHANNEL = READ_PORTS;
  localparam int PACKETS_MAX = 65536;
  localparam int RANDOM_PACKETS = 400;
  localparam int RACE_OFFSETS = 16;
  localparam int RACE_REMOVE_AT = 8;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int REPORT_LIMIT = 20;
  localparam int NONE = -1;
  localparam int QUEUE_DEPTH = 1024;
  localparam int CHAIN_DEPTH = 4;
  localparam int USB_QUOTA_RESET = CELLS / 2;
  localparam int DRIVE_QUOTA_RESET = CELLS / 8;

  localparam int STATE_FREE = 0;
  localparam int STATE_WRITING = 1;
  localparam int STATE_QUEUED = 2;
  localparam int STATE_REMOVED = 3;

  typedef struct {
    longint due;
    int cell_index;
    entry_t entry_before;
    entry_t entry_after;
  } chain_read_t;

  logic core_clk = 1'b0;
  logic srst;
  logic usb_link_down;

  always #1 core_clk = !core_clk;

  // allocator ports
  logic [WRITE_PORTS-1:0] alloc_request;
  logic [WRITE_PORTS-1:0] alloc_grant;
  cell_t alloc_cell;
  logic [WRITE_PORTS-1:0] entry_write_valid;
  logic [WRITE_PORTS-1:0] entry_write_ready;
  cell_t [WRITE_PORTS-1:0] entry_write_cell;
  entry_t [WRITE_PORTS-1:0] entry_write_data;
  logic link_valid;
  logic link_ready;
  cell_t link_cell;
  cell_t link_next;
  logic [READ_PORTS-1:0] reader_chain_valid;
  cell_t [READ_PORTS-1:0] reader_chain_cell;
  logic queue_chain_valid;
  cell_t queue_chain_cell;
  logic [CHAIN_CHANNELS-1:0] chain_valid;
  logic [CHAIN_CHANNELS-1:0] chain_ready;
  cell_t [CHAIN_CHANNELS-1:0] chain_cell;
  logic [CHAIN_CHANNELS-1:0] chain_response_valid;
  entry_t [CHAIN_CHANNELS-1:0] chain_response_entry;
  logic [RELEASE_CHANNELS-1:0] release_valid;
  logic [RELEASE_CHANNELS-1:0] release_ready;
  cell_t [RELEASE_CHANNELS-1:0] release_cell;
  port_t [RELEASE_CHANNELS-1:0] release_port;
  logic released_valid;
  port_t released_port;
  logic [3:0] released_channel;
  count_t free_cells;

  assign chain_valid = {queue_chain_valid, reader_chain_valid};
  assign chain_cell = {queue_chain_cell, reader_chain_cell};

  // queue manager ports
  logic [WRITE_PORTS-1:0] admit_valid;
  logic [WRITE_PORTS-1:0] admit_ready;
  stream_t [WRITE_PORTS-1:0] admit_stream;
  logic [WRITE_PORTS-1:0] admit_ok;
  drive_t admit_drive;
  logic [WRITE_PORTS-1:0] append_valid;
  logic [WRITE_PORTS-1:0] append_ready;
  stream_t [WRITE_PORTS-1:0] append_stream;
  drive_t append_drive;
  cell_t [WRITE_PORTS-1:0] append_head;
  cell_t [WRITE_PORTS-1:0] append_tail;
  logic [WRITE_PORTS-1:0][4:0] append_cells;
  logic [DRIVES-1:0] queue_valid;
  cell_t [DRIVES-1:0] queue_head;
  logic descriptor_valid;
  logic descriptor_ready;
  stream_t descriptor_stream;
  logic descriptor_response_valid;
  cell_t descriptor_head;
  logic [7:0] descriptor_packets;
  logic [READ_PORTS-1:0] remove_valid;
  logic [READ_PORTS-1:0] remove_ready;
  stream_t remove_stream;
  cell_t [READ_PORTS-1:0] remove_last;
  logic [READ_PORTS-1:0] remove_done;
  cell_t remove_next_head;
  logic [STREAMS-1:0] nonempty;
  count_t [WRITE_PORTS-1:0] quota;
  logic [2*STREAMS-1:0] stream_map;
  count_t [WRITE_PORTS-1:0] held;
  logic credit_valid;
  logic credit_ready;
  drive_t credit_drive;
  logic [3:0] credit_count;
  logic credit_restore;

  allocator u_allocator (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(1'b0),
    .alloc_request(alloc_request),
    .alloc_grant(alloc_grant),
    .alloc_cell(alloc_cell),
    .entry_write_valid(entry_write_valid),
    .entry_write_ready(entry_write_ready),
    .entry_write_cell(entry_write_cell),
    .entry_write_data(entry_write_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_cell(link_cell),
    .link_next(link_next),
    .chain_valid(chain_valid),
    .chain_ready(chain_ready),
    .chain_cell(chain_cell),
    .chain_response_valid(chain_response_valid),
    .chain_response_entry(chain_response_entry),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_cell(release_cell),
    .release_port(release_port),
    .released_valid(released_valid),
    .released_port(released_port),
    .released_channel(released_channel),
    .free_cells(free_cells)
  );

  queue_manager u_queue_manager (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(1'b0),
    .usb_link_down(usb_link_down),
    .admit_valid(admit_valid),
    .admit_ready(admit_ready),
    .admit_stream(admit_stream),
    .admit_ok(admit_ok),
    .admit_drive(admit_drive),
    .admit_void('0),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_stream(append_stream),
    .append_drive(append_drive),
    .append_head(append_head),
    .append_tail(append_tail),
    .append_cells(append_cells),
    .alloc_grant(alloc_grant),
    .released_valid(released_valid),
    .released_port(released_port),
    .released_channel(released_channel),
    .queue_valid(queue_valid),
    .queue_head(queue_head),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_stream(descriptor_stream),
    .descriptor_response_valid(descriptor_response_valid),
    .descriptor_head(descriptor_head),
    .descriptor_packets(descriptor_packets),
    .remove_valid(remove_valid),
    .remove_ready(remove_ready),
    .remove_stream(remove_stream),
    .remove_last(remove_last),
    .remove_done(remove_done),
    .remove_next_head(remove_next_head),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_cell(link_cell),
    .link_next(link_next),
    .chain_valid(queue_chain_valid),
    .chain_ready(chain_ready[QUEUE_CHANNEL]),
    .chain_cell(queue_chain_cell),
    .chain_response_valid(chain_response_valid[QUEUE_CHANNEL]),
    .chain_response_entry(chain_response_entry[QUEUE_CHANNEL]),
    .nonempty(nonempty),
    .quota(quota),
    .stream_map(stream_map),
    .held(held),
    .out_committed(),
    .in_packet_rest(),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_drive(credit_drive),
    .credit_count(credit_count),
    .credit_restore(credit_restore)
  );

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(limit));
  endfunction

  // errors and counts
  longint cycle;
  int errors;
  int checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // model of cells, packets and queues
  int cell_owner [CELLS_MAX];
  int cell_state [CELLS_MAX];
  int cell_drive [CELLS_MAX];
  bit cell_last [CELLS_MAX];
  entry_t model_entry [CELLS_MAX];
  int model_free;
  int model_held [WRITE_PORTS];
  int model_held_out [DRIVES];

  int packet_count;
  int packet_length [PACKETS_MAX];
  int packet_cell [PACKETS_MAX][CELLS_PER_PACKET];
  int packet_stream [PACKETS_MAX];
  // packet queues as rings, streams first and then the drive queues
  int queue_slot [STREAMS + DRIVES][QUEUE_DEPTH];
  int queue_first [STREAMS + DRIVES];
  int queue_size [STREAMS + DRIVES];
  int writer_packet [WRITE_PORTS];
  int reader_cell [READ_PORTS][CELLS_PER_PACKET];
  int reader_length [READ_PORTS];
  int remove_expected [READ_PORTS];
  bit remove_outstanding [READ_PORTS];
  longint remove_taken [READ_PORTS];
  int remove_stream_taken;
  int completed_packets [STREAMS];
  chain_read_t chain_slot [CHAIN_CHANNELS][CHAIN_DEPTH];
  int chain_first [CHAIN_CHANNELS];
  int chain_size [CHAIN_CHANNELS];

  // link controller's view of the credits
  int usb_credits [DRIVES];
  int restore_next;
  int usb_open_drive;
  bit link_down_before;

  // checks that a phase may suspend
  bit credit_check_on;
  bit quota_check_on;

  // measurements
  longint remove_latency_min;
  longint remove_latency_max;
  longint remove_latency_sum;
  int removes_done;
  int grant_release_cycles;
  int link_bypasses;
  int race_bypasses;
  int links_written;
  int refusals;
  int drops;
  int bursts;
  int restores_seen;
  int increments_seen;

  // cycles of the last tail link and queue-manager chain read per cell, and of each remove answer
  longint link_cycle [CELLS_MAX];
  longint queue_read_cycle [CELLS_MAX];
  longint remove_done_cycle [READ_PORTS];

  // longest waits of table writes and chain reads, in cycles
  int entry_wait [WRITE_PORTS];
  int link_wait;
  int chain_wait [CHAIN_CHANNELS];
  int entry_wait_most;
  int link_wait_most;
  int chain_wait_most;

  function automatic int share_cells();
    return int'(quota[PORT_USB]) / 4;
  endfunction

  function automatic int map_drive(int stream);
    return int'(stream_map[2 * stream +: 2]);
  endfunction

  function automatic void queue_push(input int row, input int id);
    if (queue_size[row] == QUEUE_DEPTH) begin
      fail("model queue overflow");
      return;
    end
    queue_slot[row][(queue_first[row] + queue_size[row]) % QUEUE_DEPTH] = id;
    queue_size[row]++;
  endfunction

  function automatic int queue_pop(input int row);
    int id;
    id = queue_slot[row][queue_first[row]];
    queue_first[row] = (queue_first[row] + 1) % QUEUE_DEPTH;
    queue_size[row]--;
    return id;
  endfunction

  function automatic int queue_front(input int row, input int index);
    return queue_slot[row][(queue_first[row] + index) % QUEUE_DEPTH];
  endfunction

  function automatic int front_head(input int row, input int index);
    return packet_cell[queue_front(row, index)][0];
  endfunction

  task automatic model_reset();
    for (int cell_index = 0; cell_index < CELLS_MAX; cell_index++) begin
      cell_owner[cell_index] = NONE;
      cell_state[cell_index] = STATE_FREE;
      cell_drive[cell_index] = 0;
      cell_last[cell_index] = 1'b0;
      model_entry[cell_index] = '0;
    end
    model_free = CELLS;
    for (int port = 0; port < WRITE_PORTS; port++) begin
      model_held[port] = 0;
      writer_packet[port] = NONE;
    end
    for (int drive = 0; drive < DRIVES; drive++) begin
      model_held_out[drive] = 0;
      usb_credits[drive] = 0;
    end
    for (int row = 0; row < STREAMS + DRIVES; row++) begin
      queue_first[row] = 0;
      queue_size[row] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      completed_packets[stream] = 0;
    end
    for (int port = 0; port < READ_PORTS; port++) begin
      reader_length[port] = 0;
      remove_outstanding[port] = 1'b0;
      remove_expected[port] = NONE;
    end
    for (int channel = 0; channel < CHAIN_CHANNELS; channel++) begin
      chain_first[channel] = 0;
      chain_size[channel] = 0;
    end
    restore_next = 0;
    usb_open_drive = 0;
  endtask

  function automatic bit cell_built(int cell_index);
    return (cell_index % BANKS_MAX) < BANK_PAIRS;
  endfunction

  // monitor: every accepted transfer, in a fixed order within a cycle
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > longint'(CYCLE_LIMIT)) begin
      fail("cycle limit reached");
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    if (srst || usb_link_down) begin
      for (int drive = 0; drive < DRIVES; drive++) begin
        usb_credits[drive] = 0;
      end
      restore_next = 0;
    end
    if (!srst) begin
      monitor_cycle();
    end
  end

  task automatic monitor_cycle();
    int grants;
    int releases;
    chain_read_t accepted [CHAIN_CHANNELS];

    // free count, registered in the allocator
    checks++;
    if (int'(free_cells) != model_free) begin
      fail($sformatf("free_cells %0d, model %0d", free_cells, model_free));
    end

    // chain reads see every write accepted in an earlier cycle
    for (int channel = 0; channel < CHAIN_CHANNELS; channel++) begin
      accepted[channel].due = cycle + 2;
      accepted[channel].cell_index = int'(chain_cell[channel]);
      accepted[channel].entry_before = model_entry[int'(chain_cell[channel])];
      if (chain_valid[channel] && chain_ready[channel] && (cell_state[int'(chain_cell[channel])] == STATE_FREE)) begin
        fail($sformatf("chain read of free cell %0d on channel %0d", chain_cell[channel], channel));
      end
    end

    for (int port = 0; port < WRITE_PORTS; port++) begin
      if (entry_write_valid[port] && entry_write_ready[port]) begin
        int cell_index;
        cell_index = int'(entry_write_cell[port]);
        if ((cell_owner[cell_index] != port) || (cell_state[cell_index] != STATE_WRITING)) begin
          fail($sformatf("entry write of cell %0d by port %0d, not its writer", cell_index, port));
        end
        model_entry[cell_index] = entry_write_data[port];
      end
    end

    if (link_valid && link_ready) begin
      int cell_index;
      cell_index = int'(link_cell);
      links_written++;
      link_cycle[cell_index] = cycle;
      if ((cell_state[cell_index] != STATE_QUEUED) && (cell_state[cell_index] != STATE_REMOVED)) begin
        fail($sformatf("tail link on cell %0d, which is not in a queue", cell_index));
      end
      if (!model_entry[cell_index].eop) begin
        fail($sformatf("tail link on cell %0d without end-of-packet", cell_index));
      end
      model_entry[cell_index].next = link_next;
    end

    for (int channel = 0; channel < CHAIN_CHANNELS; channel++) begin
      if (chain_valid[channel] && chain_ready[channel]) begin
        accepted[channel].entry_after = model_entry[int'(chain_cell[channel])];
        if (channel == QUEUE_CHANNEL) begin
          queue_read_cycle[int'(chain_cell[channel])] = cycle;
        end
        if (chain_size[channel] == CHAIN_DEPTH) begin
          fail($sformatf("more than %0d chain reads open on channel %0d", CHAIN_DEPTH, channel));
        end else begin
          chain_slot[channel][(chain_first[channel] + chain_size[channel]) % CHAIN_DEPTH] = accepted[channel];
          chain_size[channel]++;
        end
      end
    end

    for (int channel = 0; channel < CHAIN_CHANNELS; channel++) begin
      if ((chain_size[channel] != 0) && (chain_slot[channel][chain_first[channel]].due < cycle)) begin
        fail($sformatf("chain response on channel %0d missing", channel));
        chain_first[channel] = (chain_first[channel] + 1) % CHAIN_DEPTH;
        chain_size[channel]--;
      end
      if (chain_response_valid[channel]) begin
        checks++;
        if (chain_size[channel] == 0) begin
          fail($sformatf("chain response on channel %0d without a read", channel));
        end else begin
          chain_read_t read;
          read = chain_slot[channel][chain_first[channel]];
          chain_first[channel] = (chain_first[channel] + 1) % CHAIN_DEPTH;
          chain_size[channel]--;
          if (read.due != cycle) begin
            fail($sformatf("chain response on channel %0d after %0d cycles", channel, cycle - read.due + 2));
          end
          if ((chain_response_entry[channel] != read.entry_before) && (chain_response_entry[channel] != read.entry_after)) begin
            fail($sformatf("chain read of cell %0d on channel %0d returned %h, expected %h", read.cell_index, channel,
              chain_response_entry[channel], read.entry_after));
          end
        end
      end
    end

    // grants
    grants = $countones(alloc_grant);
    if (grants > 1) begin
      fail("more than one grant in a cycle");
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      if (alloc_grant[port]) begin
        int cell_index;
        cell_index = int'(alloc_cell);
        checks++;
        if (!alloc_request[port]) begin
          fail($sformatf("grant to port %0d without a request", port));
        end
        if (!cell_built(cell_index)) begin
          fail($sformatf("grant of cell %0d in a bank that is not built", cell_index));
        end
        if (cell_state[cell_index] != STATE_FREE) begin
          fail($sformatf("cell %0d granted twice", cell_index));
        end
        cell_state[cell_index] = STATE_WRITING;
        cell_owner[cell_index] = port;
        cell_last[cell_index] = 1'b0;
        model_free--;
        model_held[port]++;
        if (port == PORT_USB) begin
          cell_drive[cell_index] = usb_open_drive;
          model_held_out[usb_open_drive]++;
        end
      end
    end

    // releases
    releases = 0;
    for (int channel = 0; channel < RELEASE_CHANNELS; channel++) begin
      if (release_valid[channel] && release_ready[channel]) begin
        int cell_index;
        cell_index = int'(release_cell[channel]);
        releases++;
        checks++;
        if (cell_state[cell_index] == STATE_FREE) begin
          fail($sformatf("cell %0d released twice", cell_index));
        end else if (cell_last[cell_index] && (cell_state[cell_index] == STATE_QUEUED)) begin
          fail($sformatf("last cell %0d released before its packet was removed", cell_index));
        end else if (cell_owner[cell_index] != int'(release_port[channel])) begin
          fail($sformatf("cell %0d released to port %0d, held by port %0d", cell_index, release_port[channel], cell_owner[cell_index]));
        end else begin
          model_held[cell_owner[cell_index]]--;
          if (cell_owner[cell_index] == PORT_USB) begin
            model_held_out[cell_drive[cell_index]]--;
          end
          cell_state[cell_index] = STATE_FREE;
          cell_owner[cell_index] = NONE;
          cell_last[cell_index] = 1'b0;
          model_free++;
        end
      end
    end
    if (releases > 1) begin
      fail("more than one release in a cycle");
    end
    if ((release_valid != '0) && (releases == 0)) begin
      fail("no release taken while one is waiting");
    end
    if ((grants == 1) && (releases == 1)) begin
      grant_release_cycles++;
    end

    // appends
    for (int port = 0; port < WRITE_PORTS; port++) begin
      if (append_valid[port] && append_ready[port]) begin
        int id;
        id = writer_packet[port];
        checks++;
        if (id == NONE) begin
          fail($sformatf("append on port %0d without a packet", port));
        end else begin
          if ((int'(append_head[port]) != packet_cell[id][0]) || (int'(append_tail[port]) != packet_cell[id][packet_length[id] - 1])) begin
            fail($sformatf("append on port %0d with wrong head or tail", port));
          end
          for (int index = 0; index < packet_length[id]; index++) begin
            cell_state[packet_cell[id][index]] = STATE_QUEUED;
          end
          cell_last[packet_cell[id][packet_length[id] - 1]] = 1'b1;
          if (port == PORT_USB) begin
            queue_push(STREAMS + int'(append_drive), id);
          end else begin
            queue_push(int'(append_stream[port]), id);
          end
          writer_packet[port] = NONE;
        end
      end
    end

    // removes take the packet at the head of the model queue
    for (int port = 0; port < READ_PORTS; port++) begin
      if (remove_valid[port] && remove_ready[port]) begin
        int id;
        id = NONE;
        checks++;
        if (port == 0) begin
          remove_stream_taken = int'(remove_stream);
          if (queue_size[remove_stream_taken] != 0) begin
            id = queue_pop(remove_stream_taken);
            remove_expected[port] = (queue_size[remove_stream_taken] != 0) ? front_head(remove_stream_taken, 0) : NONE;
          end
        end else if (queue_size[STREAMS + port - 1] != 0) begin
          id = queue_pop(STREAMS + port - 1);
          remove_expected[port] = (queue_size[STREAMS + port - 1] != 0) ? front_head(STREAMS + port - 1, 0) : NONE;
        end
        if (id == NONE) begin
          fail($sformatf("remove on port %0d from an empty queue", port));
        end else begin
          if (reader_length[port] != packet_length[id]) begin
            fail($sformatf("reader %0d read %0d cells of a %0d-cell packet", port, reader_length[port], packet_length[id]));
          end else begin
            for (int index = 0; index < packet_length[id]; index++) begin
              if (reader_cell[port][index] != packet_cell[id][index]) begin
                fail($sformatf("reader %0d cell %0d is %0d, packet has %0d", port, index, reader_cell[port][index], packet_cell[id][index]));
              end
            end
          end
          if (int'(remove_last[port]) != packet_cell[id][packet_length[id] - 1]) begin
            fail($sformatf("remove on port %0d names the wrong last cell", port));
          end
          cell_state[packet_cell[id][packet_length[id] - 1]] = STATE_REMOVED;
          cell_last[packet_cell[id][packet_length[id] - 1]] = 1'b0;
        end
        remove_outstanding[port] = 1'b1;
        remove_taken[port] = cycle;
      end
    end

    // remove answers: the new head after every earlier append
    for (int port = 0; port < READ_PORTS; port++) begin
      if (remove_done[port]) begin
        longint latency;
        checks++;
        if (!remove_outstanding[port]) begin
          fail($sformatf("remove_done on port %0d without a remove", port));
        end
        latency = cycle - remove_taken[port];
        remove_latency_min = (latency < remove_latency_min) ? latency : remove_latency_min;
        remove_latency_max = (latency > remove_latency_max) ? latency : remove_latency_max;
        remove_latency_sum += latency;
        removes_done++;
        remove_done_cycle[port] = cycle;
        if (remove_expected[port] != NONE) begin
          if (port == 0) begin
            if (int'(remove_next_head) != remove_expected[port]) begin
              fail($sformatf("remove on stream %0d gave head %0d, expected %0d", remove_stream_taken, remove_next_head, remove_expected[port]));
            end
          end else if (!queue_valid[port - 1] || (int'(queue_head[port - 1]) != remove_expected[port])) begin
            fail($sformatf("drive queue %0d head %0d valid %0d after remove, expected %0d", port - 1,
              queue_head[port - 1], queue_valid[port - 1], remove_expected[port]));
          end
        end
        remove_outstanding[port] = 1'b0;
      end
    end

    // drive queue heads between removes
    for (int drive = 0; drive < DRIVES; drive++) begin
      if (queue_valid[drive] && !remove_outstanding[drive + 1]) begin
        checks++;
        if (queue_size[STREAMS + drive] == 0) begin
          fail($sformatf("drive queue %0d valid while empty", drive));
        end else if (int'(queue_head[drive]) != front_head(STREAMS + drive, 0)) begin
          fail($sformatf("drive queue %0d head %0d, expected %0d", drive, queue_head[drive], front_head(STREAMS + drive, 0)));
        end
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (nonempty[stream] && (queue_size[stream] == 0) && !(remove_outstanding[0] && (remove_stream_taken == stream))) begin
        fail($sformatf("stream %0d nonempty without a packet", stream));
      end
    end

    // admissions
    for (int port = 1; port < WRITE_PORTS; port++) begin
      if (admit_valid[port] && admit_ready[port]) begin
        checks++;
        if (model_held[port] + CELLS_PER_PACKET > int'(quota[port])) begin
          fail($sformatf("port %0d admitted holding %0d of quota %0d", port, model_held[port], quota[port]));
        end
      end
    end
    if (admit_valid[PORT_USB] && admit_ready[PORT_USB]) begin
      int drive;
      bit in_flight;
      drive = map_drive(int'(admit_stream[PORT_USB]));
      in_flight = credit_valid && (int'(credit_drive) == drive) && (credit_count != '0);
      checks++;
      if (int'(admit_drive) != drive) begin
        fail($sformatf("stream %0d mapped to drive %0d, expected %0d", admit_stream[PORT_USB], admit_drive, drive));
      end
      if (admit_ok[PORT_USB] && (usb_credits[drive] == 0) && !in_flight) begin
        fail($sformatf("usb_in packet for drive %0d admitted without a credit", drive));
      end
      if (!admit_ok[PORT_USB] && (usb_credits[drive] != 0) && !usb_link_down) begin
        fail($sformatf("usb_in packet for drive %0d refused with %0d credits", drive, usb_credits[drive]));
      end
      if (admit_ok[PORT_USB]) begin
        if (usb_credits[drive] != 0) begin
          usb_credits[drive]--;
        end
      end else begin
        refusals++;
      end
    end

    // credit events; the event register clears one cycle after the link goes down
    if (credit_valid && usb_link_down && link_down_before) begin
      fail("credit event offered while the link is down");
    end
    link_down_before = usb_link_down;
    if (credit_valid && credit_ready && !usb_link_down) begin
      int drive;
      drive = int'(credit_drive);
      checks++;
      if (credit_restore) begin
        restores_seen++;
        if (drive != restore_next) begin
          fail($sformatf("restore for drive %0d, expected drive %0d", drive, restore_next));
        end
        usb_credits[drive] = int'(credit_count);
        restore_next = (restore_next == DRIVES - 1) ? NONE : restore_next + 1;
      end else begin
        increments_seen++;
        if (restore_next != NONE) begin
          fail($sformatf("credit increment for drive %0d before the restores", drive));
        end
        usb_credits[drive] += int'(credit_count);
      end
    end

    if (credit_check_on) begin
      for (int drive = 0; drive < DRIVES; drive++) begin
        if (usb_credits[drive] > share_cells() / 16) begin
          fail($sformatf("drive %0d holds %0d credits, more than the share allows", drive, usb_credits[drive]));
        end
        if (16 * usb_credits[drive] + model_held_out[drive] > share_cells()) begin
          fail($sformatf("drive %0d: %0d credits and %0d cells held exceed the share of %0d", drive, usb_credits[drive],
            model_held_out[drive], share_cells()));
        end
      end
    end
    if (quota_check_on) begin
      for (int port = 1; port < WRITE_PORTS; port++) begin
        if (model_held[port] > int'(quota[port])) begin
          fail($sformatf("port %0d holds %0d cells over its quota %0d", port, model_held[port], quota[port]));
        end
      end
    end

    // packets of each stream as the queue manager's pipeline has finished them
    if (u_queue_manager.finish_done && u_queue_manager.finish_operation.stream_operation) begin
      if (!u_queue_manager.finish_operation.remove) begin
        completed_packets[int'(u_queue_manager.finish_operation.stream)]++;
      end else if (u_queue_manager.finish_nonempty) begin
        completed_packets[int'(u_queue_manager.finish_operation.stream)]--;
      end
    end

    // new head taken from a link that the read could not see
    if (u_queue_manager.consume_next && u_queue_manager.last_link_valid
        && (u_queue_manager.last_link_cell == u_queue_manager.finish_operation.tail)) begin
      link_bypasses++;
    end

    // waits of requests that the allocator holds back
    for (int port = 0; port < WRITE_PORTS; port++) begin
      entry_wait[port] = (entry_write_valid[port] && !entry_write_ready[port]) ? entry_wait[port] + 1 : 0;
      entry_wait_most = (entry_wait[port] > entry_wait_most) ? entry_wait[port] : entry_wait_most;
    end
    link_wait = (link_valid && !link_ready) ? link_wait + 1 : 0;
    link_wait_most = (link_wait > link_wait_most) ? link_wait : link_wait_most;
    for (int channel = 0; channel < CHAIN_CHANNELS; channel++) begin
      chain_wait[channel] = (chain_valid[channel] && !chain_ready[channel]) ? chain_wait[channel] + 1 : 0;
      chain_wait_most = (chain_wait[channel] > chain_wait_most) ? chain_wait[channel] : chain_wait_most;
    end
  endtask

  // port drivers: inputs change at the falling edge, handshakes are sampled at the rising edge,
  // and every task returns at a falling edge
  task automatic take_cell(input int port, output int cell_index);
    alloc_request[port] = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!alloc_grant[port]);
    cell_index = int'(alloc_cell);
    @(negedge core_clk);
    alloc_request[port] = 1'b0;
  endtask

  task automatic write_entry(input int port, input int cell_index, input entry_t entry);
    entry_write_valid[port] = 1'b1;
    entry_write_cell[port] = cell_t'(cell_index);
    entry_write_data[port] = entry;
    do begin
      @(posedge core_clk);
    end while (!entry_write_ready[port]);
    @(negedge core_clk);
    entry_write_valid[port] = 1'b0;
  endtask

  task automatic release_one(input int channel, input int cell_index, input int port);
    release_valid[channel] = 1'b1;
    release_cell[channel] = cell_t'(cell_index);
    release_port[channel] = port_t'(port);
    do begin
      @(posedge core_clk);
    end while (!release_ready[channel]);
    @(negedge core_clk);
    release_valid[channel] = 1'b0;
  endtask

  task automatic chain_read(input int channel, input int cell_index, output entry_t entry);
    reader_chain_valid[channel] = 1'b1;
    reader_chain_cell[channel] = cell_t'(cell_index);
    do begin
      @(posedge core_clk);
    end while (!chain_ready[channel]);
    @(negedge core_clk);
    reader_chain_valid[channel] = 1'b0;
    do begin
      @(posedge core_clk);
    end while (!chain_response_valid[channel]);
    entry = chain_response_entry[channel];
    @(negedge core_clk);
  endtask

  task automatic idle(input int most);
    repeat (random_below(most + 1)) begin
      @(negedge core_clk);
    end
  endtask

  // writer side: admission, cells, entries; the append is separate for the race cases
  task automatic prepare_packet(input int port, input int stream, input int cells, input bit extra, input bit drop,
                                output int id, output bit admitted);
    int taken [CELLS_PER_PACKET];
    int spare;
    admit_valid[port] = 1'b1;
    admit_stream[port] = stream_t'(stream);
    do begin
      @(posedge core_clk);
    end while (!admit_ready[port]);
    admitted = admit_ok[port];
    @(negedge core_clk);
    admit_valid[port] = 1'b0;
    id = NONE;
    if (!admitted) begin
      return;
    end
    if (port == PORT_USB) begin
      usb_open_drive = map_drive(stream);
    end

    for (int index = 0; index < cells; index++) begin
      entry_t entry;
      take_cell(port, taken[index]);
      if (index != 0) begin
        entry = '0;
        entry.next = cell_t'(taken[index]);
        entry.bytes = 7'd64;
        entry.stream = stream_t'(stream);
        entry.port = port_t'(port);
        write_entry(port, taken[index - 1], entry);
      end
      idle(1);
    end
    if (extra) begin
      take_cell(port, spare);
      release_one(READ_PORTS + port, spare, port);
    end

    // the last entry's next is left stale on purpose
    begin
      entry_t entry;
      entry = '0;
      entry.next = cell_t'(random_below(CELLS_MAX));
      entry.eop = 1'b1;
      entry.bytes = 7'(1 + random_below(64));
      entry.stream = stream_t'(stream);
      entry.port = port_t'(port);
      entry.abort = random_below(8) == 0;
      write_entry(port, taken[cells - 1], entry);
    end

    if (drop) begin
      drops++;
      for (int index = 0; index < cells; index++) begin
        release_one(READ_PORTS + port, taken[index], port);
      end
      return;
    end

    id = packet_count;
    packet_count++;
    packet_length[id] = cells;
    packet_stream[id] = stream;
    for (int index = 0; index < cells; index++) begin
      packet_cell[id][index] = taken[index];
    end
  endtask

  task automatic append_packet(input int port, input int id);
    writer_packet[port] = id;
    append_valid[port] = 1'b1;
    append_stream[port] = stream_t'(packet_stream[id]);
    append_head[port] = cell_t'(packet_cell[id][0]);
    append_tail[port] = cell_t'(packet_cell[id][packet_length[id] - 1]);
    append_cells[port] = 5'(packet_length[id]);
    if (port == PORT_USB) begin
      append_drive = drive_t'(usb_open_drive);
    end
    do begin
      @(posedge core_clk);
    end while (!append_ready[port]);
    @(negedge core_clk);
    append_valid[port] = 1'b0;
  endtask

  // reader side: follow the chain, never past end-of-packet
  task automatic read_packet(input int port, input int head, output int last, output int last_port);
    int cell_index;
    entry_t entry;
    cell_index = head;
    reader_length[port] = 0;
    forever begin
      chain_read(port, cell_index, entry);
      reader_cell[port][reader_length[port]] = cell_index;
      reader_length[port]++;
      if (entry.eop) begin
        break;
      end
      if (reader_length[port] >= CELLS_PER_PACKET) begin
        fail($sformatf("reader %0d: packet from cell %0d has no end-of-packet", port, head));
        break;
      end
      release_one(port, cell_index, int'(entry.port));
      cell_index = int'(entry.next);
      idle(1);
    end
    last = cell_index;
    last_port = int'(entry.port);
  endtask

  task automatic remove_packet(input int port, input int stream, input int last, output int next_head);
    remove_valid[port] = 1'b1;
    remove_last[port] = cell_t'(last);
    if (port == 0) begin
      remove_stream = stream_t'(stream);
    end
    do begin
      @(posedge core_clk);
    end while (!remove_ready[port]);
    @(negedge core_clk);
    remove_valid[port] = 1'b0;
    do begin
      @(posedge core_clk);
    end while (!remove_done[port]);
    next_head = int'(remove_next_head);
    @(negedge core_clk);
  endtask

  // the count covers every operation finished by the cycle the read was taken
  task automatic read_descriptor(input int stream, output int head, output int packets);
    int waited;
    int fewest;
    int most;
    descriptor_valid = 1'b1;
    descriptor_stream = stream_t'(stream);
    do begin
      @(posedge core_clk);
    end while (!descriptor_ready);
    waited = 0;
    do begin
      if (waited == 0) begin
        @(negedge core_clk);
        descriptor_valid = 1'b0;
        fewest = completed_packets[stream];
      end
      @(posedge core_clk);
      waited++;
    end while (!descriptor_response_valid);
    checks++;
    if (waited != 2) begin
      fail($sformatf("descriptor response after %0d cycles", waited));
    end
    head = int'(descriptor_head);
    packets = int'(descriptor_packets);
    @(negedge core_clk);
    most = completed_packets[stream];
    checks++;
    if ((packets < 255) && ((packets < fewest) || (packets > most))) begin
      fail($sformatf("stream %0d descriptor shows %0d packets, finished %0d to %0d", stream, packets, fewest, most));
    end
    if ((packets == 0) || (packets > queue_size[stream])) begin
      fail($sformatf("stream %0d descriptor shows %0d packets, model holds %0d", stream, packets, queue_size[stream]));
    end else if (head != front_head(stream, 0)) begin
      fail($sformatf("stream %0d descriptor head %0d, expected %0d", stream, head, front_head(stream, 0)));
    end
  endtask

  task automatic burst(input int stream, input int credit);
    int head;
    int packets;
    int count;
    bursts++;
    read_descriptor(stream, head, packets);
    count = (credit < packets) ? credit : packets;
    for (int index = 0; index < count; index++) begin
      int last;
      int last_port;
      int next_head;
      read_packet(0, head, last, last_port);
      remove_packet(0, stream, last, next_head);
      release_one(0, last, last_port);
      head = next_head;
    end
  endtask

  task automatic drive_out_packet(input int drive);
    int last;
    int last_port;
    int next_head;
    read_packet(drive + 1, int'(queue_head[drive]), last, last_port);
    remove_packet(drive + 1, 0, last, next_head);
    release_one(drive + 1, last, last_port);
  endtask

  // free-running agents
  bit writers_on [WRITE_PORTS];
  bit packer_on;
  bit drive_readers_on [DRIVES];
  bit writer_busy [WRITE_PORTS];
  bit packer_busy;
  bit drive_reader_busy [DRIVES];
  int writer_sent [WRITE_PORTS];
  int race_streams [5] = '{3, 17, 42, 99, 127};

  for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_writer
    initial begin
      wait (!srst);
      forever begin
        @(negedge core_clk);
        if (writers_on[port] && (writer_sent[port] < RANDOM_PACKETS)) begin
          int stream;
          int cells;
          int id;
          bit admitted;
          bit extra;
          bit drop;
          cells = (random_below(3) == 0) ? 1 + random_below(CELLS_PER_PACKET) : 1 + random_below(3);
          extra = (cells < CELLS_PER_PACKET) && (random_below(8) == 0);
          if (port == PORT_USB) begin
            stream = random_below(STREAMS);
            drop = random_below(16) == 0;
            if (drop) begin
              cells = CELLS_PER_PACKET;
              extra = 1'b0;
            end
            if (usb_credits[map_drive(stream)] == 0) begin
              continue;
            end
          end else begin
            stream = race_streams[random_below(5)];
            drop = 1'b0;
          end
          writer_busy[port] = 1'b1;
          prepare_packet(port, stream, cells, extra, drop, id, admitted);
          if (!admitted) begin
            fail($sformatf("writer %0d refused on stream %0d", port, stream));
          end
          if (id != NONE) begin
            idle(3);
            append_packet(port, id);
          end
          writer_sent[port]++;
          writer_busy[port] = 1'b0;
          idle(6);
        end
      end
    end
  end

  initial begin
    wait (!srst);
    forever begin
      @(negedge core_clk);
      if (packer_on) begin
        int candidates [$];
        candidates.delete();
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (nonempty[stream]) begin
            candidates.push_back(stream);
          end
        end
        if (candidates.size() != 0) begin
          packer_busy = 1'b1;
          burst(candidates[random_below(candidates.size())], 1 + random_below(CELLS_PER_PACKET));
          packer_busy = 1'b0;
          idle(4);
        end
      end
    end
  end

  for (genvar drive = 0; drive < DRIVES; drive++) begin : g_drive_reader
    initial begin
      wait (!srst);
      forever begin
        @(negedge core_clk);
        if (drive_readers_on[drive] && queue_valid[drive]) begin
          drive_reader_busy[drive] = 1'b1;
          drive_out_packet(drive);
          drive_reader_busy[drive] = 1'b0;
          idle(8);
        end
      end
    end
  end

  initial begin
    credit_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      credit_ready = random_below(4) != 0;
    end
  end

  // phase helpers
  task automatic wait_credit(input int drive);
    while (usb_credits[drive] == 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic burst_when_ready(input int stream, input int credit);
    while (!nonempty[stream]) begin
      @(negedge core_clk);
    end
    burst(stream, credit);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet();
    bit busy;
    do begin
      @(negedge core_clk);
      busy = packer_busy;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        busy |= writer_busy[port];
      end
      for (int drive = 0; drive < DRIVES; drive++) begin
        busy |= drive_reader_busy[drive];
      end
    end while (busy);
    wait_cycles(20);
  endtask

  task automatic set_agents(input bit on);
    for (int port = 0; port < WRITE_PORTS; port++) begin
      writers_on[port] = on;
    end
    packer_on = on;
    for (int drive = 0; drive < DRIVES; drive++) begin
      drive_readers_on[drive] = on;
    end
  endtask

  task automatic expect_restores(input int count);
    int waited;
    waited = 0;
    while ((restore_next != NONE) && (waited < 200)) begin
      @(negedge core_clk);
      waited++;
    end
    checks++;
    if (restore_next != NONE) begin
      fail("restore events missing");
    end
    wait_cycles(20);
    for (int drive = 0; drive < DRIVES; drive++) begin
      checks++;
      if (usb_credits[drive] != count) begin
        fail($sformatf("drive %0d has %0d credits, expected %0d", drive, usb_credits[drive], count));
      end
    end
  endtask

  task automatic apply_reset();
    @(negedge core_clk);
    srst = 1'b1;
    wait_cycles(4);
    model_reset();
    srst = 1'b0;
    @(negedge core_clk);
  endtask

  // back-to-back grants and releases, from the counter and from the free list
  task automatic grant_loop(input int count, inout int held_cells [$], inout int held_ports [$]);
    int granted;
    int stalls;
    granted = 0;
    stalls = 0;
    alloc_request = '1;
    while (granted < count) begin
      @(posedge core_clk);
      if (alloc_grant == '0) begin
        stalls++;
      end
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (alloc_grant[port]) begin
          held_cells.push_back(int'(alloc_cell));
          held_ports.push_back(port);
          granted++;
        end
      end
    end
    @(negedge core_clk);
    alloc_request = '0;
    checks++;
    if (stalls != 0) begin
      fail($sformatf("%0d cycles without a grant in a run of %0d grants", stalls, count));
    end
  endtask

  int release_slot [WRITE_PORTS][CELLS_MAX];
  int release_size [WRITE_PORTS];

  task automatic release_list(input int port);
    for (int index = 0; index < release_size[port]; index++) begin
      release_one(READ_PORTS + port, release_slot[port][index], port);
    end
    release_size[port] = 0;
  endtask

  task automatic split_by_port(input int count, inout int held_cells [$], inout int held_ports [$]);
    repeat (count) begin
      int cell_index;
      int port;
      cell_index = held_cells.pop_front();
      port = held_ports.pop_front();
      release_slot[port][release_size[port]] = cell_index;
      release_size[port]++;
    end
  endtask

  task automatic release_lists();
    fork
      release_list(0);
      release_list(1);
      release_list(2);
      release_list(3);
      release_list(4);
    join
  endtask

  task automatic grant_run(input int count, input bit release_alongside, inout int held_cells [$], inout int held_ports [$]);
    if (release_alongside) begin
      split_by_port(count, held_cells, held_ports);
      fork
        grant_loop(count, held_cells, held_ports);
        release_lists();
      join
    end else begin
      grant_loop(count, held_cells, held_ports);
    end
  endtask

  task automatic release_all(inout int held_cells [$], inout int held_ports [$]);
    split_by_port(held_cells.size(), held_cells, held_ports);
    release_lists();
  endtask

  // the second packet's append lands in each cycle around the first packet's remove
  task automatic race_stream(input int offset);
    int id_first;
    int id_second;
    bit admitted;
    int head;
    int packets;
    int last;
    int last_port;
    int next_head;
    int stream;
    stream = 77;
    prepare_packet(1, stream, 1 + random_below(4), 1'b0, 1'b0, id_first, admitted);
    append_packet(1, id_first);
    while (!nonempty[stream]) begin
      @(negedge core_clk);
    end
    prepare_packet(2, stream, 1 + random_below(4), 1'b0, 1'b0, id_second, admitted);
    read_descriptor(stream, head, packets);
    read_packet(0, head, last, last_port);
    fork
      begin
        wait_cycles(RACE_REMOVE_AT);
        remove_packet(0, stream, last, next_head);
        release_one(0, last, last_port);
      end
      begin
        wait_cycles(offset);
        append_packet(2, id_second);
      end
    join
    while (!nonempty[stream]) begin
      @(negedge core_clk);
    end
    burst(stream, 1);
    checks++;
    if (nonempty[stream] || (queue_size[stream] != 0)) begin
      fail($sformatf("stream %0d not empty after the race case at offset %0d", stream, offset));
    end
  endtask

  // a descriptor read taken in each cycle around an append to the same stream
  task automatic race_descriptor(input int offset);
    int id_first;
    int id_second;
    bit admitted;
    int head;
    int packets;
    int stream;
    stream = 78;
    prepare_packet(3, stream, 1 + random_below(4), 1'b0, 1'b0, id_first, admitted);
    append_packet(3, id_first);
    while (!nonempty[stream]) begin
      @(negedge core_clk);
    end
    prepare_packet(4, stream, 1 + random_below(4), 1'b0, 1'b0, id_second, admitted);
    fork
      begin
        wait_cycles(RACE_REMOVE_AT);
        read_descriptor(stream, head, packets);
      end
      begin
        wait_cycles(offset);
        append_packet(4, id_second);
      end
    join
    wait_cycles(8);
    burst(stream, 2);
    checks++;
    if (nonempty[stream] || (queue_size[stream] != 0)) begin
      fail($sformatf("stream %0d not empty after the descriptor case at offset %0d", stream, offset));
    end
  endtask

  task automatic race_drive(input int drive, input int offset);
    int id_first;
    int id_second;
    bit admitted;
    int last;
    int last_port;
    int next_head;
    int stream;
    stream = drive;
    while (map_drive(stream) != drive) begin
      stream += DRIVES;
    end
    wait_credit(drive);
    prepare_packet(PORT_USB, stream, 1 + random_below(4), 1'b0, 1'b0, id_first, admitted);
    append_packet(PORT_USB, id_first);
    while (!queue_valid[drive]) begin
      @(negedge core_clk);
    end
    wait_credit(drive);
    prepare_packet(PORT_USB, stream, 1 + random_below(4), 1'b0, 1'b0, id_second, admitted);
    read_packet(drive + 1, int'(queue_head[drive]), last, last_port);
    fork
      begin
        wait_cycles(RACE_REMOVE_AT);
        remove_packet(drive + 1, 0, last, next_head);
        release_one(drive + 1, last, last_port);
      end
      begin
        wait_cycles(offset);
        append_packet(PORT_USB, id_second);
      end
    join
    while (!queue_valid[drive]) begin
      @(negedge core_clk);
    end
    drive_out_packet(drive);
    wait_cycles(4);
    checks++;
    if (queue_valid[drive] || (queue_size[STREAMS + drive] != 0)) begin
      fail($sformatf("drive queue %0d not empty after the race case at offset %0d", drive, offset));
    end
  endtask

  // cells held by one drive in port, by next-pointer memory, to release against a tail link
  localparam int BLOCK_PORT = 4;
  localparam int HOLD_MOST = 6;
  localparam int HOLD_LONG = 16;
  localparam int DELAY_MOST = 4;
  localparam int OFFSET_LOW = -3;
  localparam int OFFSET_HIGH = 6;
  localparam int OFFSET_BINS = OFFSET_HIGH - OFFSET_LOW + 1;

  int blocker_cells [2][$];
  int offset_seen [READ_PORTS][OFFSET_BINS];
  int held_link_cases;

  task automatic fill_blockers(input int memory, input int count);
    while (blocker_cells[memory].size() < count) begin
      int cell_index;
      take_cell(BLOCK_PORT, cell_index);
      blocker_cells[cell_index % 2].push_back(cell_index);
    end
  endtask

  task automatic release_blockers(input int memory, input int count);
    repeat (count) begin
      release_one(READ_PORTS + BLOCK_PORT, blocker_cells[memory].pop_front(), BLOCK_PORT);
    end
  endtask

  task automatic release_all_blockers();
    for (int memory = 0; memory < 2; memory++) begin
      release_blockers(memory, blocker_cells[memory].size());
    end
  endtask

  // the tail link of the second packet is held back by releases into its memory for hold cycles,
  // and the remove of the first packet is offered delay cycles after the append is taken
  task automatic held_link(input int reader, input int hold, input int delay);
    int writer;
    int stream;
    int drive;
    int id_first;
    int id_second;
    bit admitted;
    int head;
    int packets;
    int last;
    int last_port;
    int next_head;
    int offset;

    drive = reader - 1;
    if (reader == 0) begin
      stream = 76;
      writer = 2;
      prepare_packet(1, stream, 1 + random_below(4), 1'b0, 1'b0, id_first, admitted);
      append_packet(1, id_first);
      while (!nonempty[stream]) begin
        @(negedge core_clk);
      end
      prepare_packet(writer, stream, 1 + random_below(4), 1'b0, 1'b0, id_second, admitted);
      read_descriptor(stream, head, packets);
      read_packet(0, head, last, last_port);
    end else begin
      stream = drive;
      while (map_drive(stream) != drive) begin
        stream += DRIVES;
      end
      writer = PORT_USB;
      wait_credit(drive);
      prepare_packet(PORT_USB, stream, 1 + random_below(4), 1'b0, 1'b0, id_first, admitted);
      append_packet(PORT_USB, id_first);
      while (!queue_valid[drive]) begin
        @(negedge core_clk);
      end
      wait_credit(drive);
      prepare_packet(PORT_USB, stream, 1 + random_below(4), 1'b0, 1'b0, id_second, admitted);
      read_packet(reader, int'(queue_head[drive]), last, last_port);
    end

    fill_blockers(last % 2, hold);
    link_cycle[last] = -1;
    queue_read_cycle[last] = -1;
    fork
      begin
        append_packet(writer, id_second);
        wait_cycles(delay);
        remove_packet(reader, stream, last, next_head);
        checks++;
        if ((link_cycle[last] < 0) || (link_cycle[last] >= remove_done_cycle[reader])) begin
          fail($sformatf("remove on port %0d answered before the tail link to cell %0d landed (hold %0d, delay %0d)",
            reader, last, hold, delay));
        end
        release_one(reader, last, last_port);
      end
      begin
        while (!(link_valid && (int'(link_cell) == last))) begin
          @(negedge core_clk);
        end
        release_blockers(last % 2, hold);
      end
    join

    checks++;
    if ((link_cycle[last] < 0) || (queue_read_cycle[last] < 0)) begin
      fail($sformatf("held-link case on port %0d: no tail link or no chain read of cell %0d", reader, last));
    end else begin
      offset = int'(link_cycle[last] - queue_read_cycle[last]);
      if ((offset >= OFFSET_LOW) && (offset <= OFFSET_HIGH)) begin
        offset_seen[reader][offset - OFFSET_LOW]++;
      end
    end
    held_link_cases++;

    if (reader == 0) begin
      burst_when_ready(stream, 1);
    end else begin
      while (!queue_valid[drive]) begin
        @(negedge core_clk);
      end
      drive_out_packet(drive);
    end
    wait_cycles(4);
    checks++;
    if ((reader == 0) ? (nonempty[stream] || (queue_size[stream] != 0)) : (queue_valid[drive] || (queue_size[STREAMS + drive] != 0))) begin
      fail($sformatf("held-link case on port %0d left a packet queued", reader));
    end
  endtask

  // every offset of the tail link against the remove's chain read, for the packer and each drive out port
  task automatic check_link_offsets();
    for (int reader = 0; reader < READ_PORTS; reader++) begin
      for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++) begin
        checks++;
        if (offset_seen[reader][offset - OFFSET_LOW] == 0) begin
          fail($sformatf("port %0d: no tail link landed %0d cycles after the remove's chain read", reader, offset));
        end
      end
    end
  endtask

  // two descriptor reads in consecutive cycles, the first step cycles after the new stream's first append is offered
  int buffer_answers;
  int pair_cases;

  task automatic check_answer(input int stream, input bit was_nonempty, input string label);
    int head;
    int packets;
    head = int'(descriptor_head);
    packets = int'(descriptor_packets);
    checks++;
    if (!descriptor_response_valid) begin
      fail($sformatf("%s: no descriptor response for stream %0d", label, stream));
    end else if ((packets == 0) && was_nonempty) begin
      fail($sformatf("%s: stream %0d read as empty after its append finished", label, stream));
    end else if ((packets != 0) && ((packets > queue_size[stream]) || (head != front_head(stream, 0)))) begin
      fail($sformatf("%s: stream %0d descriptor head %0d and %0d packets, expected head %0d and at most %0d",
        label, stream, head, packets, front_head(stream, 0), queue_size[stream]));
    end
  endtask

  task automatic descriptor_pair(input int step, input bit new_first, input bit third);
    int stream_old;
    int stream_new;
    int stream_third;
    int id_old;
    int id_new;
    int id_third;
    bit admitted;
    int first;
    int second;
    string label;

    stream_old = 60;
    stream_new = 61;
    stream_third = 62;
    prepare_packet(1, stream_old, 1 + random_below(4), 1'b0, 1'b0, id_old, admitted);
    append_packet(1, id_old);
    prepare_packet(2, stream_new, 1 + random_below(4), 1'b0, 1'b0, id_new, admitted);
    if (third) begin
      prepare_packet(3, stream_third, 1 + random_below(4), 1'b0, 1'b0, id_third, admitted);
    end
    while (!nonempty[stream_old]) begin
      @(negedge core_clk);
    end
    wait_cycles(4);
    first = new_first ? stream_new : stream_old;
    second = new_first ? stream_old : stream_new;
    label = $sformatf("descriptor pair step %0d, %s first%s", step, new_first ? "new" : "old", third ? ", third append" : "");

    fork
      append_packet(2, id_new);
      if (third) begin
        @(negedge core_clk);
        append_packet(3, id_third);
      end
      begin
        bit first_nonempty;
        bit second_nonempty;
        wait_cycles(step);
        descriptor_valid = 1'b1;
        descriptor_stream = stream_t'(first);
        first_nonempty = nonempty[first];
        @(negedge core_clk);
        descriptor_stream = stream_t'(second);
        second_nonempty = nonempty[second];
        @(negedge core_clk);
        descriptor_valid = 1'b0;
        @(posedge core_clk);
        check_answer(first, first_nonempty, label);
        @(posedge core_clk);
        check_answer(second, second_nonempty, label);
        if ((second == stream_new) && u_queue_manager.packer_hit && (descriptor_packets != '0)) begin
          buffer_answers++;
        end
        @(negedge core_clk);
      end
    join
    pair_cases++;

    burst_when_ready(stream_old, 1);
    burst_when_ready(stream_new, 1);
    if (third) begin
      burst_when_ready(stream_third, 1);
    end
    wait_cycles(4);
  endtask

  // a chain read behind back-to-back pops from the free list is taken within two cycles of the last pop
  int pop_run_wait;
  int errors_before;
  int held_link_errors;
  int pair_errors;
  int entry_wait_most_random;
  int link_wait_most_random;
  int chain_wait_most_random;

  task automatic pop_run(input int count);
    int held_cells [$];
    int held_ports [$];
    int target;
    int waited;
    longint last_pop;
    longint taken;

    take_cell(BLOCK_PORT, target);
    begin
      entry_t entry;
      entry = '0;
      entry.eop = 1'b1;
      entry.bytes = 7'd64;
      entry.port = port_t'(BLOCK_PORT);
      write_entry(BLOCK_PORT, target, entry);
    end
    last_pop = 0;
    taken = 0;
    fork
      begin
        int granted;
        granted = 0;
        alloc_request = 5'b11110;
        while (granted < count) begin
          @(posedge core_clk);
          if (alloc_grant != '0) begin
            held_cells.push_back(int'(alloc_cell));
            held_ports.push_back($clog2(int'(alloc_grant)));
            granted++;
          end
          if (u_allocator.pop_read) begin
            last_pop = cycle;
          end
        end
        @(negedge core_clk);
        alloc_request = '0;
      end
      begin
        wait_cycles(2);
        reader_chain_valid[1] = 1'b1;
        reader_chain_cell[1] = cell_t'(target);
        waited = 0;
        do begin
          @(posedge core_clk);
          waited++;
        end while (!chain_ready[1]);
        taken = cycle;
        @(negedge core_clk);
        reader_chain_valid[1] = 1'b0;
        do begin
          @(posedge core_clk);
        end while (!chain_response_valid[1]);
        @(negedge core_clk);
      end
    join
    pop_run_wait = waited;
    checks++;
    if ((taken == 0) || (taken > last_pop + 2)) begin
      fail($sformatf("chain read taken at cycle %0d, last pop at cycle %0d", taken, last_pop));
    end
    held_cells.push_back(target);
    held_ports.push_back(BLOCK_PORT);
    release_all(held_cells, held_ports);
  endtask

  task automatic check_idle(input string when);
    checks++;
    if (int'(free_cells) != CELLS || model_free != CELLS) begin
      fail($sformatf("%s: %0d cells free, model %0d, of %0d", when, free_cells, model_free, CELLS));
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      if ((held[port] != '0) || (model_held[port] != 0)) begin
        fail($sformatf("%s: port %0d holds %0d cells, model %0d", when, port, held[port], model_held[port]));
      end
    end
    if ((nonempty != '0) || (queue_valid != '0)) begin
      fail($sformatf("%s: a stream or drive queue is not empty", when));
    end
    for (int cell_index = 0; cell_index < CELLS_MAX; cell_index++) begin
      if (cell_state[cell_index] != STATE_FREE) begin
        fail($sformatf("%s: cell %0d still owned", when, cell_index));
      end
    end
  endtask

  initial begin
    longint seed;
    int held_cells [$];
    int held_ports [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'(seed) * 64'h9e3779b97f4a7c15 + 1;
    cycle = 0;
    errors = 0;
    checks = 0;
    remove_latency_min = 1000;
    remove_latency_max = 0;
    remove_latency_sum = 0;
    credit_check_on = 1'b1;
    quota_check_on = 1'b1;

    srst = 1'b1;
    usb_link_down = 1'b0;
    alloc_request = '0;
    entry_write_valid = '0;
    entry_write_cell = '0;
    entry_write_data = '0;
    reader_chain_valid = '0;
    reader_chain_cell = '0;
    release_valid = '0;
    release_cell = '0;
    release_port = '0;
    admit_valid = '0;
    admit_stream = '0;
    append_valid = '0;
    append_stream = '0;
    append_drive = '0;
    append_head = '0;
    append_tail = '0;
    append_cells = '0;
    descriptor_valid = 1'b0;
    descriptor_stream = '0;
    remove_valid = '0;
    remove_stream = '0;
    remove_last = '0;
    quota[PORT_USB] = count_t'(USB_QUOTA_RESET);
    for (int port = 1; port < WRITE_PORTS; port++) begin
      quota[port] = count_t'(DRIVE_QUOTA_RESET);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_map[2 * stream +: 2] = 2'(random_below(DRIVES));
    end
    set_agents(1'b0);
    for (int port = 0; port < WRITE_PORTS; port++) begin
      writer_sent[port] = 0;
    end

    // restores after reset
    apply_reset();
    expect_restores(share_cells() / 16);

    // grants every cycle from the counter, then from the free list, then with releases alongside
    credit_check_on = 1'b0;
    quota_check_on = 1'b0;
    grant_run(CELLS, 1'b0, held_cells, held_ports);
    release_all(held_cells, held_ports);
    grant_run(CELLS, 1'b0, held_cells, held_ports);
    release_all(held_cells, held_ports);
    grant_run(CELLS / 2, 1'b0, held_cells, held_ports);
    grant_run(CELLS / 4, 1'b1, held_cells, held_ports);
    release_all(held_cells, held_ports);
    wait_cycles(10);
    check_idle("after the grant runs");
    checks++;
    if (grant_release_cycles < CELLS / 8) begin
      fail($sformatf("only %0d cycles with a grant and a release", grant_release_cycles));
    end
    credit_check_on = 1'b1;
    quota_check_on = 1'b1;

    // random traffic on every port
    set_agents(1'b1);
    wait (writer_sent[0] >= RANDOM_PACKETS && writer_sent[1] >= RANDOM_PACKETS && writer_sent[2] >= RANDOM_PACKETS
          && writer_sent[3] >= RANDOM_PACKETS && writer_sent[4] >= RANDOM_PACKETS);
    while ((nonempty != '0) || (queue_valid != '0) || (u_queue_manager.issue_valid) || (u_queue_manager.finish_valid)) begin
      @(negedge core_clk);
    end
    set_agents(1'b0);
    wait_quiet();
    check_idle("after random traffic");

    // tail link against the last-cell read
    race_bypasses = link_bypasses;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      race_stream(offset);
      race_descriptor(offset);
      for (int drive = 0; drive < DRIVES; drive++) begin
        race_drive(drive, offset);
      end
    end
    wait_cycles(20);
    race_bypasses = link_bypasses - race_bypasses;
    check_idle("after the race cases");
    entry_wait_most_random = entry_wait_most;
    link_wait_most_random = link_wait_most;
    chain_wait_most_random = chain_wait_most;

    // tail links held back by releases, landing before, with and after the remove's chain read
    errors_before = errors;
    for (int reader = 0; reader < READ_PORTS; reader++) begin
      for (int hold = 0; hold <= HOLD_MOST; hold++) begin
        for (int delay = 0; delay <= DELAY_MOST; delay++) begin
          held_link(reader, hold, delay);
        end
      end
      held_link(reader, HOLD_LONG, 0);
    end
    release_all_blockers();
    check_link_offsets();
    wait_cycles(10);
    check_idle("after the held-link cases");
    held_link_errors = errors - errors_before;
    errors_before = errors;

    // back-to-back descriptor reads around the first append to a stream
    for (int step = 0; step < 8; step++) begin
      descriptor_pair(step, 1'b0, 1'b0);
      descriptor_pair(step, 1'b1, 1'b0);
      descriptor_pair(step, 1'b0, 1'b1);
    end
    checks++;
    if (buffer_answers == 0) begin
      fail("no descriptor read of a stream after its first append was answered from the write buffer");
    end
    wait_cycles(10);
    check_idle("after the descriptor pairs");
    pair_errors = errors - errors_before;

    // a chain read behind back-to-back pops
    pop_run(40);
    wait_cycles(10);
    check_idle("after the pop run");

    // quota: a drive in port waits while it holds more than its quota less 16
    quota[1] = 10'd20;
    begin
      int id;
      bit admitted;
      int waited;
      prepare_packet(1, 5, CELLS_PER_PACKET, 1'b0, 1'b0, id, admitted);
      append_packet(1, id);
      admit_valid[1] = 1'b1;
      admit_stream[1] = 7'd5;
      waited = 0;
      repeat (50) begin
        @(posedge core_clk);
        if (admit_ready[1]) begin
          waited++;
        end
      end
      @(negedge core_clk);
      admit_valid[1] = 1'b0;
      checks++;
      if (waited != 0) begin
        fail("drive in port admitted over its quota");
      end
      burst_when_ready(5, 1);
      wait_cycles(4);
      prepare_packet(1, 5, 2, 1'b0, 1'b0, id, admitted);
      append_packet(1, id);
      burst_when_ready(5, 1);
    end
    quota[1] = count_t'(DRIVE_QUOTA_RESET);

    // credits: a smaller share, a refused packet, and restores after the link returns
    credit_check_on = 1'b0;
    quota[PORT_USB] = count_t'(USB_QUOTA_RESET / 2);
    usb_link_down = 1'b1;
    wait_cycles(2);
    checks++;
    if (admit_ok[PORT_USB]) begin
      fail("usb_in admission open while the link is down");
    end
    wait_cycles(20);
    usb_link_down = 1'b0;
    @(negedge core_clk);
    credit_check_on = 1'b1;
    expect_restores(share_cells() / 16);
    begin
      int stream;
      int id;
      bit admitted;
      stream = 0;
      while (map_drive(stream) != 0) begin
        stream++;
      end
      while (usb_credits[0] != 0) begin
        prepare_packet(PORT_USB, stream, CELLS_PER_PACKET, 1'b0, 1'b0, id, admitted);
        append_packet(PORT_USB, id);
      end
      wait_cycles(20);
      checks++;
      if (credit_valid && (credit_drive == 2'd0)) begin
        fail("credit issued for a full share");
      end
      prepare_packet(PORT_USB, stream, 1, 1'b0, 1'b0, id, admitted);
      checks++;
      if (admitted) begin
        fail("usb_in packet admitted for a drive with no credit");
      end
      while (queue_valid[0]) begin
        drive_out_packet(0);
      end
    end
    quota[PORT_USB] = count_t'(USB_QUOTA_RESET);

    // a dropped packet gives its reservation back without a further admission
    begin
      int stream;
      int id;
      bit admitted;
      stream = 0;
      while (map_drive(stream) != 1) begin
        stream++;
      end
      wait_credit(1);
      prepare_packet(PORT_USB, stream, CELLS_PER_PACKET, 1'b0, 1'b1, id, admitted);
    end
    wait_cycles(50);
    for (int drive = 0; drive < DRIVES; drive++) begin
      checks++;
      if (usb_credits[drive] != share_cells() / 16) begin
        fail($sformatf("drive %0d has %0d credits at idle, expected %0d", drive, usb_credits[drive], share_cells() / 16));
      end
    end
    check_idle("after the credit cases");

    // a second reset: restores again, and the counter starts from cell 0, skipping unbuilt banks
    apply_reset();
    expect_restores(share_cells() / 16);
    begin
      int expected;
      expected = 0;
      for (int index = 0; index < 2 * BANKS_MAX; index++) begin
        int cell_index;
        take_cell(1 + index % DRIVES, cell_index);
        checks++;
        if (cell_index != expected) begin
          fail($sformatf("counter granted cell %0d, expected %0d", cell_index, expected));
        end
        held_cells.push_back(cell_index);
        held_ports.push_back(1 + index % DRIVES);
        expected++;
        while (!cell_built(expected)) begin
          expected++;
        end
      end
      release_all(held_cells, held_ports);
    end
    wait_cycles(10);
    check_idle("after the second reset");

    $display("alloc_tb: seed %0d, bank pairs %0d, %0d cycles, %0d checks, %0d packets, %0d bursts, %0d drops, %0d refusals",
             seed, BANK_PAIRS, cycle, checks, packet_count, bursts, drops, refusals);
    $display("alloc_tb: %0d cycles with a grant and a release, %0d tail links, %0d next heads taken from a link (%0d in the race cases)",
             grant_release_cycles, links_written, link_bypasses, race_bypasses);
    $display("alloc_tb: remove to remove_done %0d to %0d cycles, mean %0.2f; %0d restores, %0d credit increments",
             remove_latency_min, remove_latency_max, real'(remove_latency_sum) / real'(removes_done), restores_seen, increments_seen);
    $display("alloc_tb: %0d held-link cases (%0d errors), tail link %0d to %0d cycles after the remove's chain read; %0d descriptor pairs (%0d errors), %0d answered from the write buffer",
             held_link_cases, held_link_errors, OFFSET_LOW, OFFSET_HIGH, pair_cases, pair_errors, buffer_answers);
    $display("alloc_tb: longest waits in random traffic: entry write %0d, tail link %0d, chain read %0d cycles; chain read behind 40 pops %0d cycles",
             entry_wait_most_random, link_wait_most_random, chain_wait_most_random, pop_run_wait);
    $display("alloc_tb: most grants to others while a request waited (bound): cell grant %0d (%0d), release %0d (%0d), chain read %0d and %0d (%0d), table write %0d and %0d (%0d), queue operation %0d (%0d), credit %0d (%0d)",
             u_allocator.u_grant_arbiter.u_bound.worst, WRITE_PORTS - 1,
             u_allocator.u_release_arbiter.u_bound.worst, RELEASE_CHANNELS - 1,
             u_allocator.g_table_port[0].u_chain_arbiter.u_bound.worst, u_allocator.g_table_port[1].u_chain_arbiter.u_bound.worst, CHAIN_CHANNELS - 1,
             u_allocator.g_table_port[0].u_write_arbiter.u_bound.worst, u_allocator.g_table_port[1].u_write_arbiter.u_bound.worst, WRITE_PORTS,
             u_queue_manager.u_operation_arbiter.u_bound.worst, WRITE_PORTS + READ_PORTS - 1,
             u_queue_manager.u_credit_arbiter.u_bound.worst, DRIVES - 1);
    errors += u_allocator.u_grant_arbiter.u_bound.violations + u_allocator.u_release_arbiter.u_bound.violations
              + u_allocator.g_table_port[0].u_chain_arbiter.u_bound.violations + u_allocator.g_table_port[1].u_chain_arbiter.u_bound.violations
              + u_allocator.g_table_port[0].u_write_arbiter.u_bound.violations + u_allocator.g_table_port[1].u_write_arbiter.u_bound.violations
              + u_queue_manager.u_operation_arbiter.u_bound.violations + u_queue_manager.u_credit_arbiter.u_bound.violations;
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule

bind alloc_arbiter arbiter_bound #(.WIDTH(WIDTH)) u_bound (.core_clk(core_clk), .srst(srst), .request(request), .advance(advance), .grant(grant));
