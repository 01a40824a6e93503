package ssb_model;

  // sizes
  localparam int STREAMS = 128;
  localparam int DRIVES = 4;
  localparam int WRITE_PORTS = 5;
  localparam int MAX_PACKET_BYTES = 1024;
  localparam int CELL_BYTES = 64;
  localparam int CELLS_PER_BANK_PAIR = 64;
  localparam int CREDIT_CELLS = 16;
  localparam int PRIME_CREDIT_LIMIT = 31;
  localparam int BURST_PACKETS = 16;
  localparam int USB_QUOTA_MINIMUM = 64;
  localparam int DRIVE_QUOTA_MINIMUM = 16;

  // usb packet kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_EVENT = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // event codes
  localparam logic [7:0] EVENT_PRIME = 8'd1;
  localparam logic [7:0] EVENT_ERDY = 8'd1;
  localparam logic [7:0] EVENT_CREDIT = 8'd2;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_CELLS = 12'h002;
  localparam logic [11:0] ADDR_FREE = 12'h003;
  localparam logic [11:0] ADDR_QUOTA_USB = 12'h004;
  localparam logic [11:0] ADDR_QUOTA_DRV0 = 12'h005;
  localparam logic [11:0] ADDR_HELD_USB = 12'h009;
  localparam logic [11:0] ADDR_HELD_DRV0 = 12'h00A;
  localparam logic [11:0] ADDR_ERR_OVERSIZE_OUT = 12'h010;
  localparam logic [11:0] ADDR_ERR_NO_CREDIT = 12'h011;
  localparam logic [11:0] ADDR_ERR_MALFORMED = 12'h012;
  localparam logic [11:0] ADDR_ERR_QUOTA = 12'h013;
  localparam logic [11:0] ADDR_ERR_OVERSIZE_IN = 12'h014;
  localparam logic [11:0] ADDR_ERR_EMPTY = 12'h015;
  localparam logic [11:0] ADDR_CUT_PACKETS = 12'h016;
  localparam logic [11:0] ADDR_CUT_BEATS = 12'h017;
  localparam logic [11:0] ADDR_MAP0 = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5353_4201;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_01FF;
  localparam logic [31:0] MAP_RESET = 32'hE4E4_E4E4;

  // counter indices, address minus 0x010
  localparam int COUNT_OVERSIZE_OUT = 0;
  localparam int COUNT_NO_CREDIT = 1;
  localparam int COUNT_MALFORMED = 2;
  localparam int COUNT_QUOTA = 3;
  localparam int COUNT_OVERSIZE_IN = 4;
  localparam int COUNT_EMPTY = 5;
  localparam int COUNT_CUT_PACKETS = 6;
  localparam int COUNT_CUT_BEATS = 7;
  localparam int COUNTERS = 8;

  // payload of every packet is a hash of its number and the beat index, so a
  // stray, repeated or misplaced beat never matches
  function automatic logic [63:0] beat_data(int unsigned packet, int unsigned beat);
    logic [63:0] x;
    x = {packet, beat} ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic int beats_of(int bytes);
    return (bytes <= 8) ? 1 : (bytes + 7) / 8;
  endfunction

  function automatic logic [7:0] keep_of(int bytes);
    return 8'hFF >> (8 - bytes);
  endfunction

  function automatic logic [7:0] last_keep(int bytes);
    int rest;
    rest = bytes - 8 * (beats_of(bytes) - 1);
    return (rest <= 0) ? 8'h00 : keep_of(rest);
  endfunction

  function automatic int cells_of(int bytes);
    return (bytes + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic int delivered_bytes(int bytes);
    return (bytes > MAX_PACKET_BYTES) ? MAX_PACKET_BYTES : bytes;
  endfunction

  function automatic bit keep_is_run(logic [7:0] keep);
    return keep != 0 && (keep & (keep + 8'd1)) == 0;
  endfunction

  function automatic int ones(logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  // one packet expected at an output
  typedef struct {
    int unsigned id;
    int bytes;
    int stream;
    int port;
    int epoch;
    bit lossable;
    realtime taken;
  } packet_t;

  class reference;

    int cells;
    int bank_pairs;

    logic [31:0] control;
    int quota [WRITE_PORTS];
    logic [1:0] map [STREAMS];
    int count_low [COUNTERS];
    int count_high [COUNTERS];
    realtime pending_time [COUNTERS][$];
    int pending_low [COUNTERS][$];

    // core resets completed so far; a packet taken before the last one is gone
    int epoch;

    packet_t bulk_in [STREAMS][$];
    packet_t bulk_out [DRIVES][$];
    int lost_to_core_reset;
    int lost_to_usb_reset;
    int bulk_in_lost_to_usb_reset;

    int credit [DRIVES];
    bit restored [DRIVES];
    int credit_ceiling;
    int share_ceiling;
    int erdy_count [STREAMS];
    int prime_count [STREAMS];

    // a drive in packet admitted and not yet finished, where the bench knows it
    bit packet_open [WRITE_PORTS];

    // the build is unknown until the bench has read CELLS
    function new();
      cells = 0;
      bank_pairs = 0;
      epoch = 0;
      lost_to_core_reset = 0;
      lost_to_usb_reset = 0;
      bulk_in_lost_to_usb_reset = 0;
      core_reset();
      usb_reset();
      for (int s = 0; s < STREAMS; s++) begin
        bulk_in[s].delete();
      end
      for (int k = 0; k < DRIVES; k++) begin
        bulk_out[k].delete();
      end
    endfunction

    // reset state

    function void core_reset();
      control = CONTROL_RESET;
      reset_quotas();
      for (int s = 0; s < STREAMS; s++) begin
        map[s] = 2'(s % DRIVES);
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (i != COUNT_CUT_BEATS) begin
          count_low[i] = 0;
          count_high[i] = 0;
          pending_time[i].delete();
          pending_low[i].delete();
        end
      end
      lose_credits();
      clear_erdy();
      for (int p = 0; p < WRITE_PORTS; p++) begin
        packet_open[p] = 0;
      end
    endfunction

    function void reset_quotas();
      quota[0] = cells / 2;
      for (int k = 1; k < WRITE_PORTS; k++) begin
        quota[k] = cells / 8;
      end
      credit_ceiling = quota[0] / DRIVES / CREDIT_CELLS;
      share_ceiling = quota[0] / DRIVES;
    endfunction

    function void usb_reset();
      count_low[COUNT_CUT_BEATS] = 0;
      count_high[COUNT_CUT_BEATS] = 0;
      pending_time[COUNT_CUT_BEATS].delete();
      pending_low[COUNT_CUT_BEATS].delete();
      lose_credits();
      clear_erdy();
    endfunction

    function void lose_credits();
      for (int k = 0; k < DRIVES; k++) begin
        credit[k] = 0;
        restored[k] = 0;
      end
    endfunction

    function void clear_erdy();
      for (int s = 0; s < STREAMS; s++) begin
        erdy_count[s] = 0;
        prime_count[s] = 0;
      end
    endfunction

    function string set_cells(logic [31:0] value);
      int pairs;
      int built;
      pairs = int'(value[19:16]);
      built = int'(value[9:0]);
      if (pairs < 6 || pairs > 8 || built != pairs * CELLS_PER_BANK_PAIR || value[31:20] != 0 || value[15:10] != 0) begin
        return $sformatf("CELLS reads 0x%08h, not 6 to 8 bank pairs of %0d cells", value, CELLS_PER_BANK_PAIR);
      end
      bank_pairs = pairs;
      cells = built;
      reset_quotas();

      // restore events can arrive before the CELLS response
      for (int k = 0; k < DRIVES; k++) begin
        if (credit[k] > credit_ceiling) begin
          return $sformatf("drive %0d had %0d credits outstanding before CELLS was read, more than %0d", k, credit[k], credit_ceiling);
        end
      end
      return "";
    endfunction

    function bit cells_known();
      return bank_pairs != 0;
    endfunction

    // registers

    function bit is_register(logic [11:0] address);
      if (address <= 12'h00D) begin
        return 1;
      end
      if (address >= 12'h010 && address <= 12'h017) begin
        return 1;
      end
      return address >= ADDR_MAP0 && address <= ADDR_MAP0 + 12'd7;
    endfunction

    function logic [31:0] map_word(int index);
      logic [31:0] word;
      for (int j = 0; j < 16; j++) begin
        word[2 * j +: 2] = map[16 * index + j];
      end
      return word;
    endfunction

    function int held_by_drive(int drive);
      int total;
      total = 0;
      foreach (bulk_out[drive][i]) begin
        if (bulk_out[drive][i].epoch == epoch) begin
          total += cells_of(bulk_out[drive][i].bytes);
        end
      end
      return total;
    endfunction

    function int held_expected(int port);
      int total;
      total = 0;
      if (port == 0) begin
        for (int k = 0; k < DRIVES; k++) begin
          total += held_by_drive(k);
        end
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          foreach (bulk_in[s][i]) begin
            if (bulk_in[s][i].epoch == epoch && bulk_in[s][i].port == port) begin
              total += cells_of(delivered_bytes(bulk_in[s][i].bytes));
            end
          end
        end
      end
      return total;
    endfunction

    // the range a read may return; settled holds the bench's word that no
    // packet is in flight, so FREE and HELD are exact
    function void read_range(logic [11:0] address, bit settled, output logic [31:0] low, output logic [31:0] high);
      int held_total;
      low = 0;
      high = 0;
      if (address == ADDR_ID) begin
        low = ID_VALUE;
      end else if (address == ADDR_CONTROL) begin
        low = control;
      end else if (address == ADDR_CELLS && !cells_known()) begin
        // checked by set_cells instead
        high = 32'hFFFF_FFFF;
      end else if (address == ADDR_CELLS) begin
        low = {12'd0, 4'(bank_pairs), 6'd0, 10'(cells)};
      end else if (address == ADDR_FREE) begin
        held_total = 0;
        for (int port = 0; port < WRITE_PORTS; port++) begin
          held_total += held_expected(port);
        end
        low = settled ? 32'(cells - held_total) : 0;
        high = settled ? low : 32'(cells);
      end else if (address >= ADDR_QUOTA_USB && address <= ADDR_QUOTA_DRV0 + 12'd3) begin
        low = 32'(quota[int'(address) - int'(ADDR_QUOTA_USB)]);
      end else if (address >= ADDR_HELD_USB && address <= ADDR_HELD_DRV0 + 12'd3) begin
        low = settled ? 32'(held_expected(int'(address) - int'(ADDR_HELD_USB))) : 0;
        high = settled ? low : 32'(cells);
      end else if (address >= ADDR_ERR_OVERSIZE_OUT && address <= ADDR_CUT_BEATS) begin
        low = 32'(count_low[int'(address) - int'(ADDR_ERR_OVERSIZE_OUT)]);
        high = 32'(count_high[int'(address) - int'(ADDR_ERR_OVERSIZE_OUT)]);
      end else if (address >= ADDR_MAP0 && address <= ADDR_MAP0 + 12'd7) begin
        low = map_word(int'(address) - int'(ADDR_MAP0));
      end
      if (high < low) begin
        high = low;
      end
      if (low > 32'hFFFF && address >= ADDR_ERR_OVERSIZE_OUT && address <= ADDR_CUT_BEATS) begin
        low = 32'hFFFF;
        high = 32'hFFFF;
      end
    endfunction

    function bit quota_accepted(int port, int value);
      int total;
      int share;
      if (value < ((port == 0) ? USB_QUOTA_MINIMUM : DRIVE_QUOTA_MINIMUM)) begin
        return 0;
      end
      // usb_in counts what each drive commits beyond its share, credits
      // outstanding included. A drive in packet in progress is counted only
      // where the bench has marked it open, as 16 cells beyond the packets
      // finished, because the cells it has taken and its rest add up to 16.
      // A write is judged exactly only while every packet in flight is marked.
      total = (port == 0) ? value : quota[0];
      share = total / DRIVES;
      for (int k = 0; k < DRIVES; k++) begin
        int committed;
        committed = held_by_drive(k) + CREDIT_CELLS * credit[k];
        total += (committed > share) ? committed - share : 0;
      end
      for (int p = 1; p < WRITE_PORTS; p++) begin
        int held;
        int limit;
        held = held_expected(p) + (packet_open[p] ? cells_of(MAX_PACKET_BYTES) : 0);
        limit = (p == port) ? value : quota[p];
        total += (held > limit) ? held : limit;
      end
      return total <= cells;
    endfunction

    function void write(logic [11:0] address, logic [31:0] value, realtime now);
      if (address == ADDR_CONTROL) begin
        control = value & CONTROL_RESET;
      end else if (address >= ADDR_QUOTA_USB && address <= ADDR_QUOTA_DRV0 + 12'd3) begin
        int port;
        port = int'(address) - int'(ADDR_QUOTA_USB);
        if (quota_accepted(port, int'(value[9:0]))) begin
          quota[port] = int'(value[9:0]);
          if (port == 0 && quota[0] / DRIVES / CREDIT_CELLS > credit_ceiling) begin
            credit_ceiling = quota[0] / DRIVES / CREDIT_CELLS;
          end
          if (port == 0 && quota[0] / DRIVES > share_ceiling) begin
            share_ceiling = quota[0] / DRIVES;
          end
        end else begin
          count(COUNT_QUOTA, 1, 1, now);
        end
      end else if (address >= ADDR_ERR_OVERSIZE_OUT && address < ADDR_CUT_BEATS) begin
        int index;
        index = int'(address) - int'(ADDR_ERR_OVERSIZE_OUT);
        count_low[index] = 0;
        count_high[index] = 0;
        pending_time[index].delete();
        pending_low[index].delete();
      end else if (address >= ADDR_MAP0 && address <= ADDR_MAP0 + 12'd7) begin
        for (int j = 0; j < 16; j++) begin
          map[16 * (int'(address) - int'(ADDR_MAP0)) + j] = value[2 * j +: 2];
        end
      end
    endfunction

    // counters: an event raises the upper bound at once and the lower bound
    // once the block has surely counted it
    function void count(int index, int low, int high, realtime now);
      count_high[index] += high;
      pending_time[index].push_back(now);
      pending_low[index].push_back(low);
    endfunction

    function void settle_counts(realtime now, realtime age);
      for (int i = 0; i < COUNTERS; i++) begin
        while (pending_time[i].size() > 0 && now - pending_time[i][0] >= age) begin
          void'(pending_time[i].pop_front());
          count_low[i] += pending_low[i].pop_front();
        end
      end
    endfunction

    // expected packets

    function void expect_bulk_in(packet_t packet);
      bulk_in[packet.stream].push_back(packet);
    endfunction

    function void expect_bulk_out(int drive, packet_t packet);
      bulk_out[drive].push_back(packet);
    endfunction

    function bit holds_data(int stream);
      foreach (bulk_in[stream][i]) begin
        if (bulk_in[stream][i].epoch == epoch) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int live_bulk_in();
      int total;
      total = 0;
      for (int s = 0; s < STREAMS; s++) begin
        foreach (bulk_in[s][i]) begin
          if (bulk_in[s][i].epoch == epoch && !bulk_in[s][i].lossable) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    // cells that the bulk-out packets of a drive hold until they leave, less
    // the whole cells of the first packet that have already left; a packet
    // that a reset may have dropped is left out
    function int undelivered_cells(int drive, int cells_out);
      int total;
      int packet_cells;
      bit first;
      total = 0;
      first = 1;
      foreach (bulk_out[drive][i]) begin
        if (bulk_out[drive][i].epoch == epoch && !bulk_out[drive][i].lossable) begin
          packet_cells = cells_of(bulk_out[drive][i].bytes);
          if (first) begin
            packet_cells = (cells_out < packet_cells) ? packet_cells - cells_out : 0;
            first = 0;
          end
          total += packet_cells;
        end
      end
      return total;
    endfunction

    function int live_bulk_out();
      int total;
      total = 0;
      for (int k = 0; k < DRIVES; k++) begin
        foreach (bulk_out[k][i]) begin
          if (bulk_out[k][i].epoch == epoch && !bulk_out[k][i].lossable) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    // a usb reset may lose the bulk-in packets at the head of every stream
    // (in the egress FIFO or being written) and the bulk-out packets that
    // were still in the ingress path
    function void usb_reset_losses(realtime now, realtime ingress_window);
      for (int s = 0; s < STREAMS; s++) begin
        foreach (bulk_in[s][i]) begin
          bulk_in[s][i].lossable = 1;
        end
      end
      for (int k = 0; k < DRIVES; k++) begin
        foreach (bulk_out[k][i]) begin
          if (now - bulk_out[k][i].taken < ingress_window) begin
            bulk_out[k][i].lossable = 1;
          end
        end
      end
    endfunction

    function automatic bit content_matches(packet_t packet, logic [63:0] words [$], int bytes, bit prefix);
      int expected;
      expected = delivered_bytes(packet.bytes);
      if (prefix ? (bytes > expected) : (bytes != expected)) begin
        return 0;
      end
      for (int w = 0; w < words.size(); w++) begin
        int valid;
        logic [63:0] mask;
        valid = bytes - 8 * w;
        if (valid > 8) begin
          valid = 8;
        end
        if (valid <= 0) begin
          break;
        end
        mask = {64{1'b1}} >> (64 - 8 * valid);
        if (((words[w] ^ beat_data(packet.id, w)) & mask) != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // finds the expected packet that an output packet matches; packets ahead
    // of it may be passed over only if a reset may have lost them
    function automatic string match(ref packet_t pending [$], input logic [63:0] words [$], input int bytes, input bit prefix, input int start_epoch, input bit head_only_loss, output packet_t found);
      for (int j = 0; j < pending.size(); j++) begin
        packet_t candidate;
        bit gone;
        candidate = pending[j];
        gone = candidate.epoch < epoch;
        if (content_matches(candidate, words, bytes, prefix)) begin
          if (candidate.epoch < start_epoch) begin
            return $sformatf("packet %0d was taken before a core reset and still came out after it", candidate.id);
          end
          for (int i = 0; i < j; i++) begin
            if (pending[0].epoch < epoch) begin
              lost_to_core_reset++;
            end else begin
              lost_to_usb_reset++;
              bulk_in_lost_to_usb_reset += int'(head_only_loss);
            end
            void'(pending.pop_front());
          end
          found = pending.pop_front();
          if (head_only_loss) begin
            foreach (pending[i]) begin
              pending[i].lossable = 0;
            end
          end
          return "";
        end
        if (!(gone || candidate.lossable)) begin
          // two drives can finish packets of one stream on the same edge,
          // and their order is then free
          for (int k = j + 1; k < pending.size(); k++) begin
            if (pending[k].taken == candidate.taken && pending[k].port != candidate.port && content_matches(pending[k], words, bytes, prefix)) begin
              found = pending[k];
              pending.delete(k);
              return "";
            end
          end
          return $sformatf("pending packet %0d (%0d bytes, stream %0d) next, got %0d bytes that match no packet in order", candidate.id, delivered_bytes(candidate.bytes), candidate.stream, bytes);
        end
      end
      return $sformatf("%0d bytes match no pending packet", bytes);
    endfunction

    function string deliver_bulk_in(int stream, logic [63:0] words [$], int bytes, bit prefix, int start_epoch, output packet_t found);
      return match(bulk_in[stream], words, bytes, prefix, start_epoch, 1, found);
    endfunction

    function string deliver_bulk_out(int drive, logic [63:0] words [$], int bytes, int start_epoch, output packet_t found);
      return match(bulk_out[drive], words, bytes, 0, start_epoch, 0, found);
    endfunction

    // drops what resets have lost and lists what should have come out
    function string leftovers();
      string text;
      int missing;
      text = "";
      missing = 0;
      for (int s = 0; s < STREAMS; s++) begin
        while (bulk_in[s].size() > 0) begin
          packet_t packet;
          packet = bulk_in[s].pop_front();
          if (packet.epoch < epoch) begin
            lost_to_core_reset++;
          end else if (packet.lossable) begin
            lost_to_usb_reset++;
            bulk_in_lost_to_usb_reset++;
          end else begin
            missing++;
            if (missing <= 4) begin
              text = {text, $sformatf(" bulk-in %0d (stream %0d, %0d bytes)", packet.id, s, packet.bytes)};
            end
          end
        end
      end
      for (int k = 0; k < DRIVES; k++) begin
        while (bulk_out[k].size() > 0) begin
          packet_t packet;
          packet = bulk_out[k].pop_front();
          if (packet.epoch < epoch) begin
            lost_to_core_reset++;
          end else if (packet.lossable) begin
            lost_to_usb_reset++;
          end else begin
            missing++;
            if (missing <= 8) begin
              text = {text, $sformatf(" bulk-out %0d (drive %0d, stream %0d, %0d bytes)", packet.id, k, packet.stream, packet.bytes)};
            end
          end
        end
      end
      return (missing == 0) ? "" : $sformatf("%0d packets never came out:%s", missing, text);
    endfunction

    // bulk-out credits held by the link controller

    function int share_credits();
      return quota[0] / DRIVES / CREDIT_CELLS;
    endfunction

    function string credit_event(int drive, int amount, bit restore);
      if (restore) begin
        credit[drive] = amount;
        restored[drive] = 1;
      end else begin
        credit[drive] += amount;
      end
      if (cells_known() && credit[drive] > credit_ceiling) begin
        return $sformatf("drive %0d has %0d credits outstanding, more than %0d", drive, credit[drive], credit_ceiling);
      end
      return "";
    endfunction

    // ERDY: one per stream, and another only after a prime
    function void prime_taken(int stream);
      prime_count[stream]++;
    endfunction

    function string erdy(int stream);
      erdy_count[stream]++;
      if (erdy_count[stream] > prime_count[stream] + 1) begin
        return $sformatf("stream %0d got ERDY %0d after only %0d primes", stream, erdy_count[stream], prime_count[stream]);
      end
      if (!holds_data(stream)) begin
        return $sformatf("ERDY for stream %0d, which holds no data", stream);
      end
      return "";
    endfunction

  endclass

endpackage
