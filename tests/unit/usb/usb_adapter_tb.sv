`timescale 1ps/1ps

module usb_adapter_tb;
  import ssb_pkg::*;

  localparam int CORE_HALF_PS = 625;
  localparam int USB_HALF_PS = 1600;
  localparam int MIN_RESET_PS = 51200;

  // first transfer after reset release, in edges of the port's own clock
  localparam int CORE_STOP_EDGE = 19;
  localparam int USB_SRST_EDGE = 11;
  localparam int USB_IN_LOW[3] = '{13, 16, 1};
  localparam int USB_IN_HIGH[3] = '{16, 20, 99};

  string test_name;
  int seed;
  int errors;
  int usb_phase_ps;

  logic core_clk;
  logic usb_clk;
  logic core_rst_n;
  logic usb_rst_n;
  logic scan_en;

  logic usb_in_tvalid;
  logic usb_in_tready;
  logic [63:0] usb_in_tdata;
  logic [7:0] usb_in_tkeep;
  logic usb_in_tlast;
  logic [6:0] usb_in_tid;
  logic [1:0] usb_in_tuser;

  logic usb_out_tvalid;
  logic usb_out_tready;
  logic [63:0] usb_out_tdata;
  logic [7:0] usb_out_tkeep;
  logic usb_out_tlast;
  logic [6:0] usb_out_tid;
  logic [1:0] usb_out_tuser;

  logic core_srst;
  logic core_stop;
  logic usb_link_down;

  logic in_data_valid;
  logic in_data_ready;
  beat_t in_data;
  logic [DRIVES-1:0] in_data_void;
  logic reg_request_valid;
  logic reg_request_ready;
  logic [63:0] reg_request_data;
  stream_t reg_request_tag;
  logic prime_valid;
  stream_t prime_stream;
  logic [4:0] prime_credit;
  logic malformed_pulse;
  logic [15:0] cut_beats;

  logic out_data_valid;
  logic out_data_ready;
  beat_t out_data;
  logic reg_response_valid;
  logic reg_response_ready;
  logic [63:0] reg_response_data;
  stream_t reg_response_tag;
  logic erdy_valid;
  logic erdy_ready;
  stream_t erdy_stream;
  logic credit_valid;
  logic credit_ready;
  drive_t credit_drive;
  logic [3:0] credit_count;
  logic credit_restore;

  usb_adapter dut (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PS) core_clk = !core_clk;
  end

  initial begin
    usb_clk = 1'b0;
    if (!$value$plusargs("usb_phase_ps=%d", usb_phase_ps)) begin
      usb_phase_ps = 0;
    end
    #(usb_phase_ps);
    forever #(USB_HALF_PS) usb_clk = !usb_clk;
  end

  // packets on usb_in
  class link_packet;
    int id;
    bit [1:0] user;
    bit [6:0] tid;
    int beats;
    bit [63:0] data[$];
    bit [7:0] last_keep;
    bit malformed;
    byte unsigned payload[$];
    longint accepted_ps;
  endclass

  // packets on out_data
  class core_packet;
    int id;
    bit [6:0] tid;
    bit abort;
    byte unsigned payload[$];
    longint accepted_ps;
  endclass

  // single-beat items: register requests, primes, responses, events
  class item;
    bit [63:0] data;
    bit [6:0] tid;
    bit [1:0] kind;
    longint accepted_ps;
  endclass

  link_packet link_queue[$];
  link_packet expect_data[$];
  item expect_request[$];
  item expect_prime[$];
  core_packet expect_out_data[$];
  item expect_response[$];
  item expect_event[$];

  int link_packet_count;
  int malformed_sent;
  int malformed_seen;
  int data_delivered;
  int out_delivered;
  int events_delivered;
  int responses_delivered;
  int requests_delivered;
  int primes_delivered;
  int cut_packets_usb_out;
  int cut_packets_in_data;
  longint disturbed_ps;

  // traffic shape, set by the test
  bit generate_link;
  bit generate_core;
  bit long_packets;
  int in_ready_percent;
  int out_ready_percent;
  int core_gap_percent;
  int link_gap_percent;
  int mix_percent;

  // drive side
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic link_packet make_data_packet(int length, bit zero_tail);
    link_packet packet = new;
    int beats;
    packet.id = link_packet_count++;
    packet.user = KIND_DATA;
    packet.tid = 7'($urandom);
    for (int i = 0; i < length; i++) begin
      packet.payload.push_back(8'($urandom));
    end
    beats = (length + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      bit [63:0] word = '0;
      for (int k = 0; k < 8; k++) begin
        if (b * 8 + k < length) begin
          word[k*8 +: 8] = packet.payload[b*8+k];
        end
      end
      packet.data.push_back(word);
    end
    packet.last_keep = 8'((1 << (length - (beats - 1) * 8)) - 1);
    if (zero_tail) begin
      packet.data.push_back(64'($urandom));
      packet.last_keep = 8'h00;
    end
    packet.beats = packet.data.size();
    return packet;
  endfunction

  function automatic link_packet make_single(bit [1:0] user, bit [63:0] word, bit [7:0] keep);
    link_packet packet = new;
    packet.id = link_packet_count++;
    packet.user = user;
    packet.tid = 7'($urandom);
    packet.data.push_back(word);
    packet.last_keep = keep;
    packet.beats = 1;
    return packet;
  endfunction

  function automatic link_packet make_packet();
    int pick = random_range(0, 99);
    link_packet packet;
    bit [63:0] word;
    if (long_packets && pick >= mix_percent) begin
      return make_data_packet(1024, 1'b0);
    end
    if (pick < mix_percent / 4) begin
      word = {$urandom, $urandom};
      word[15] = 1'($urandom);
      return make_single(KIND_REGISTER, word, 8'hFF);
    end
    if (pick < mix_percent / 2) begin
      word = {$urandom, $urandom};
      word[7:0] = EVENT_PRIME;
      return make_single(KIND_EVENT, word, 8'hFF);
    end
    if (pick < mix_percent * 3 / 4) begin
      case (random_range(0, 5))
        0: begin
          packet = make_single(KIND_REGISTER, {$urandom, $urandom}, 8'hFF);
          packet.data.push_back({$urandom, $urandom});
          packet.beats = 2;
        end
        1: packet = make_single(KIND_REGISTER, {$urandom, $urandom}, 8'h0F);
        2: packet = make_single(KIND_EVENT, {56'($urandom), 8'h05}, 8'hFF);
        3: begin
          packet = make_data_packet(random_range(1, 40), 1'b0);
          packet.user = KIND_ABORT;
        end
        4: packet = make_single(KIND_DATA, {$urandom, $urandom}, 8'h00);
        default: begin
          packet = make_single(KIND_EVENT, {56'($urandom), EVENT_PRIME}, 8'hFF);
          packet.data.push_back({$urandom, $urandom});
          packet.beats = 2;
        end
      endcase
      packet.malformed = 1'b1;
      return packet;
    end
    if (random_range(0, 9) == 0) begin
      return make_data_packet(8 * random_range(1, 20), 1'b1);
    end
    return make_data_packet(random_range(1, 1024), 1'b0);
  endfunction

  // link controller on usb_in
  int link_beat;
  link_packet link_current;
  int cut_expected;
  bit cut_counting;
  bit cut_armed;

  task automatic link_present();
    if (link_current == null) begin
      if (link_queue.size() == 0 && generate_link) begin
        link_queue.push_back(make_packet());
      end
      if (link_queue.size() == 0) begin
        usb_in_tvalid <= 1'b0;
        return;
      end
      link_current = link_queue.pop_front();
      link_beat = 0;
    end
    if (random_range(0, 99) < link_gap_percent) begin
      usb_in_tvalid <= 1'b0;
      return;
    end
    usb_in_tvalid <= 1'b1;
    usb_in_tdata <= link_current.data[link_beat];
    usb_in_tlast <= link_beat == link_current.beats - 1;
    usb_in_tkeep <= (link_beat == link_current.beats - 1) ? link_current.last_keep : 8'($urandom);
    usb_in_tid <= link_current.tid;
    usb_in_tuser <= link_current.user;
  endtask

  task automatic link_accepted();
    item entry;
    if (link_beat == 0) begin
      link_current.accepted_ps = $time;
      if (link_current.user == KIND_EVENT && !link_current.malformed) begin
        prime_sent_ps = $time;
      end
    end
    if (cut_counting) begin
      cut_expected++;
    end
    link_beat++;
    if (link_beat < link_current.beats) begin
      return;
    end
    if (cut_counting) begin
      cut_counting = 1'b0;
    end else if (link_current.malformed) begin
      malformed_sent++;
    end else if (link_current.user == KIND_DATA) begin
      expect_data.push_back(link_current);
    end else begin
      entry = new;
      entry.data = link_current.data[0];
      entry.tid = link_current.tid;
      entry.kind = link_current.user;
      entry.accepted_ps = link_current.accepted_ps;
      if (link_current.user == KIND_REGISTER) begin
        expect_request.push_back(entry);
      end else begin
        expect_prime.push_back(entry);
      end
    end
    link_current = null;
  endtask

  always @(posedge usb_clk) begin
    if (!usb_rst_n) begin
      link_current = null;
      cut_counting = 1'b0;
      cut_armed = 1'b0;
      cut_expected = 0;
      usb_in_tvalid <= 1'b0;
    end else begin
      if (usb_in_tvalid && usb_in_tready) begin
        link_accepted();
      end
      // beats of a packet that a core reset cut are counted after tready returns
      if (cut_armed && !usb_in_tready && dut.u_usb_reset.peer_stopped) begin
        cut_armed = 1'b0;
        cut_counting = link_current != null && link_beat > 0;
      end
      link_present();
    end
  end

  // core side of usb_in
  beat_t in_beats[$];
  int strict_in;

  function automatic bit lossable(longint accepted_ps);
    return accepted_ps <= disturbed_ps;
  endfunction

  task automatic check_in_packet();
    byte unsigned bytes[$];
    bit aborted;
    link_packet packet;
    aborted = in_beats[in_beats.size()-1].kind == KIND_ABORT;
    for (int b = 0; b < in_beats.size(); b++) begin
      beat_t beat = in_beats[b];
      bit is_last = b == in_beats.size() - 1;
      if (beat.last != is_last) begin
        $display("%0t ERROR in_data last flag at beat %0d", $time, b);
        errors++;
      end
      if (!is_last && beat.keep != 16'hFFFF) begin
        $display("%0t ERROR in_data keep %h on a beat before the last", $time, beat.keep);
        errors++;
      end
      if (!(aborted && is_last) && beat.kind != KIND_DATA) begin
        $display("%0t ERROR in_data kind %0d inside a packet", $time, beat.kind);
        errors++;
      end
      for (int k = 0; k < 16; k++) begin
        if (beat.keep[k]) begin
          bytes.push_back(beat.data[k*8 +: 8]);
        end
      end
      if (is_last && !aborted) begin
        if (beat.keep == 16'h0000 || (beat.keep & (beat.keep + 16'd1)) != 16'h0000) begin
          $display("%0t ERROR in_data last keep %h", $time, beat.keep);
          errors++;
        end
      end
    end
    if (aborted) begin
      if (in_beats[in_beats.size()-1].keep != 16'h0000 || $time - disturbed_ps > 200000) begin
        $display("%0t ERROR in_data abort beat outside a usb reset", $time);
        errors++;
      end
      cut_packets_in_data++;
    end
    while (expect_data.size() > 0) begin
      packet = expect_data[0];
      if (packet.tid == in_beats[0].tid && (aborted ? bytes.size() <= packet.payload.size() : bytes.size() == packet.payload.size())) begin
        bit same = 1'b1;
        foreach (bytes[i]) begin
          if (bytes[i] != packet.payload[i]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          break;
        end
      end
      if (!lossable(packet.accepted_ps)) begin
        $display("%0t ERROR in_data packet of %0d bytes does not match packet %0d of %0d bytes", $time, bytes.size(), packet.id, packet.payload.size());
        errors++;
        break;
      end
      void'(expect_data.pop_front());
    end
    if (expect_data.size() == 0) begin
      if (!aborted) begin
        $display("%0t ERROR in_data packet of %0d bytes was never sent", $time, bytes.size());
        errors++;
      end
    end else begin
      void'(expect_data.pop_front());
      data_delivered++;
    end
    in_beats.delete();
  endtask

  task automatic check_item(ref item queue[$], input bit [63:0] data, input bit [6:0] tid, input string name);
    while (queue.size() > 0) begin
      if (queue[0].data == data && queue[0].tid == tid) begin
        void'(queue.pop_front());
        return;
      end
      if (!lossable(queue[0].accepted_ps)) begin
        $display("%0t ERROR %s %h tag %0d does not match %h tag %0d", $time, name, data, tid, queue[0].data, queue[0].tid);
        errors++;
        void'(queue.pop_front());
        return;
      end
      void'(queue.pop_front());
    end
    $display("%0t ERROR %s %h tag %0d was never sent", $time, name, data, tid);
    errors++;
  endtask

  always @(posedge core_clk) begin
    if (core_srst) begin
      in_beats.delete();
      in_data_ready <= 1'b0;
      reg_request_ready <= 1'b0;
      if (in_data_valid || reg_request_valid || prime_valid || malformed_pulse) begin
        $display("%0t ERROR ingress channel valid in core reset", $time);
        errors++;
      end
    end else begin
      if (in_data_valid && in_data_ready) begin
        in_beats.push_back(in_data);
        if (in_data.last) begin
          check_in_packet();
        end
      end
      if (reg_request_valid && reg_request_ready) begin
        check_item(expect_request, reg_request_data, reg_request_tag, "register request");
        requests_delivered++;
      end
      if (prime_valid) begin
        bit [63:0] word = '0;
        item head;
        while (expect_prime.size() > 0 && expect_prime[0].tid != prime_stream && lossable(expect_prime[0].accepted_ps)) begin
          void'(expect_prime.pop_front());
        end
        if (expect_prime.size() == 0) begin
          $display("%0t ERROR prime for stream %0d was never sent", $time, prime_stream);
          errors++;
        end else begin
          head = expect_prime.pop_front();
          word = head.data;
          if (head.tid != prime_stream || prime_credit != ((word[12:8] > 5'd16) ? 5'd16 : word[12:8])) begin
            $display("%0t ERROR prime stream %0d credit %0d against stream %0d field %0d", $time, prime_stream, prime_credit, head.tid, word[12:8]);
            errors++;
          end
        end
        primes_delivered++;
      end
      if (malformed_pulse) begin
        malformed_seen++;
      end
      in_data_ready <= random_range(0, 99) < in_ready_percent;
      reg_request_ready <= random_range(0, 99) < in_ready_percent;
    end
  end

  // core side of usb_out
  core_packet core_current;
  int core_beat;
  int core_packet_count;
  item response_current;
  item credit_current;
  item erdy_current;

  function automatic core_packet make_core_packet();
    core_packet packet = new;
    int length = long_packets ? 1024 : random_range(1, 1024);
    packet.id = core_packet_count++;
    packet.tid = 7'($urandom);
    packet.abort = random_range(0, 19) == 0;
    for (int i = 0; i < length; i++) begin
      packet.payload.push_back(8'($urandom));
    end
    return packet;
  endfunction

  task automatic core_present();
    int beats;
    int base;
    beat_t beat;
    if (core_current == null) begin
      if (single_core_packet) begin
        single_core_packet = 1'b0;
        core_current = make_core_packet();
        core_current.payload = core_current.payload[0:7];
        core_beat = 0;
      end else if (!generate_core || random_range(0, 99) < core_gap_percent) begin
        out_data_valid <= 1'b0;
        return;
      end else begin
        core_current = make_core_packet();
        core_beat = 0;
      end
    end
    beats = (core_current.payload.size() + 15) / 16;
    base = core_beat * 16;
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    beat.keep = '0;
    for (int k = 0; k < 16; k++) begin
      if (base + k < core_current.payload.size()) begin
        beat.data[k*8 +: 8] = core_current.payload[base+k];
        beat.keep[k] = 1'b1;
      end
    end
    beat.last = core_beat == beats - 1;
    beat.tid = core_current.tid;
    beat.kind = (beat.last && core_current.abort) ? KIND_ABORT : KIND_DATA;
    out_data_valid <= 1'b1;
    out_data <= beat;
  endtask

  int event_count;

  function automatic item make_event(int kind);
    item entry = new;
    bit [6:0] serial = 7'(event_count++);
    entry.data = '0;
    entry.tid = '0;
    if (kind == 0) begin
      entry.data = {$urandom, $urandom};
      entry.tid = 7'($urandom);
      entry.kind = KIND_REGISTER;
    end else if (kind == 1) begin
      entry.data[7:0] = EVENT_CREDIT;
      entry.data[9:8] = serial[1:0];
      entry.data[19:16] = serial[5:2];
      entry.data[24] = serial[6];
      entry.kind = KIND_EVENT;
    end else begin
      entry.data[7:0] = EVENT_ERDY;
      entry.tid = serial;
      entry.kind = KIND_EVENT;
    end
    return entry;
  endfunction

  always @(posedge core_clk) begin
    if (core_srst) begin
      core_current = null;
      response_current = null;
      credit_current = null;
      erdy_current = null;
      out_data_valid <= 1'b0;
      reg_response_valid <= 1'b0;
      credit_valid <= 1'b0;
      erdy_valid <= 1'b0;
    end else begin
      if (out_data_valid && out_data_ready) begin
        if (core_beat == 0) begin
          core_current.accepted_ps = $time;
          expect_out_data.push_back(core_current);
          egress_written_ps = $time;
        end
        core_beat++;
        if (out_data.last) begin
          core_current = null;
        end
      end
      if (reg_response_valid && reg_response_ready) begin
        response_current.accepted_ps = $time;
        expect_response.push_back(response_current);
        response_current = null;
      end
      if (credit_valid && credit_ready) begin
        credit_current.accepted_ps = $time;
        expect_event.push_back(credit_current);
        credit_current = null;
      end
      if (erdy_valid && erdy_ready) begin
        erdy_current.accepted_ps = $time;
        expect_event.push_back(erdy_current);
        erdy_current = null;
      end
      core_present();
      if (response_current == null && generate_core && random_range(0, 999) < mix_percent) begin
        response_current = make_event(0);
      end
      if (credit_current == null && generate_core && random_range(0, 999) < mix_percent) begin
        credit_current = make_event(1);
      end
      if (erdy_current == null && generate_core && random_range(0, 999) < mix_percent) begin
        erdy_current = make_event(2);
      end
      reg_response_valid <= response_current != null;
      if (response_current != null) begin
        reg_response_data <= response_current.data;
        reg_response_tag <= response_current.tid;
      end
      credit_valid <= credit_current != null;
      if (credit_current != null) begin
        credit_drive <= credit_current.data[9:8];
        credit_count <= credit_current.data[19:16];
        credit_restore <= credit_current.data[24];
      end
      erdy_valid <= erdy_current != null;
      if (erdy_current != null) begin
        erdy_stream <= erdy_current.tid;
      end
    end
  end

  // link controller on usb_out, with a protocol check
  logic [63:0] out_beats_data[$];
  logic [7:0] out_beats_keep[$];
  logic [1:0] out_beats_user[$];
  logic [6:0] out_beats_tid[$];
  logic previous_waiting;
  logic [63:0] previous_tdata;
  logic [7:0] previous_tkeep;
  logic previous_tlast;
  logic [6:0] previous_tid;
  logic [1:0] previous_tuser;

  task automatic check_out_packet();
    int count = out_beats_data.size();
    byte unsigned bytes[$];
    bit aborted;
    bit same;
    core_packet packet;
    item entry;
    if (out_beats_user[0] != KIND_DATA && !(count == 1 && out_beats_user[0] == KIND_ABORT)) begin
      if (count != 1 || out_beats_keep[0] != 8'hFF) begin
        $display("%0t ERROR usb_out kind %0d packet of %0d beats", $time, out_beats_user[0], count);
        errors++;
      end else if (out_beats_user[0] == KIND_REGISTER) begin
        check_item(expect_response, out_beats_data[0], out_beats_tid[0], "register response");
        responses_delivered++;
      end else begin
        check_item(expect_event, out_beats_data[0], out_beats_tid[0], "event");
        events_delivered++;
      end
      out_beats_data.delete();
      out_beats_keep.delete();
      out_beats_user.delete();
      out_beats_tid.delete();
      return;
    end
    aborted = out_beats_user[count-1] == KIND_ABORT && out_beats_keep[count-1] == 8'h00;
    for (int b = 0; b < count; b++) begin
      if (b < count - 1 && (out_beats_keep[b] != 8'hFF || out_beats_user[b] != KIND_DATA || out_beats_tid[b] != out_beats_tid[0])) begin
        $display("%0t ERROR usb_out beat %0d keep %h user %0d inside a packet", $time, b, out_beats_keep[b], out_beats_user[b]);
        errors++;
      end
      for (int k = 0; k < 8; k++) begin
        if (out_beats_keep[b][k]) begin
          bytes.push_back(out_beats_data[b][k*8 +: 8]);
        end
      end
    end
    if (aborted) begin
      cut_packets_usb_out++;
      if ($time - disturbed_ps > 400000) begin
        $display("%0t ERROR usb_out abort beat outside a core reset", $time);
        errors++;
      end
    end
    while (expect_out_data.size() > 0) begin
      packet = expect_out_data[0];
      same = packet.tid == out_beats_tid[0] && (aborted ? bytes.size() <= packet.payload.size() : bytes.size() == packet.payload.size());
      if (same) begin
        foreach (bytes[i]) begin
          if (bytes[i] != packet.payload[i]) begin
            same = 1'b0;
          end
        end
      end
      if (same && !aborted && (out_beats_user[count-1] == KIND_ABORT) != packet.abort) begin
        same = 1'b0;
      end
      if (same) begin
        break;
      end
      if (!lossable(packet.accepted_ps)) begin
        $display("%0t ERROR usb_out packet of %0d bytes does not match packet %0d of %0d bytes", $time, bytes.size(), packet.id, packet.payload.size());
        errors++;
        break;
      end
      void'(expect_out_data.pop_front());
    end
    if (expect_out_data.size() == 0) begin
      $display("%0t ERROR usb_out packet of %0d bytes was never sent", $time, bytes.size());
      errors++;
    end else begin
      void'(expect_out_data.pop_front());
      out_delivered++;
    end
    out_beats_data.delete();
    out_beats_keep.delete();
    out_beats_user.delete();
    out_beats_tid.delete();
  endtask

  always @(posedge usb_clk) begin
    if (!usb_rst_n || dut.u_usb_reset.stop) begin
      out_beats_data.delete();
      out_beats_keep.delete();
      out_beats_user.delete();
      out_beats_tid.delete();
      previous_waiting <= 1'b0;
      usb_out_tready <= 1'b0;
    end else begin
      if (previous_waiting) begin
        if (!usb_out_tvalid || usb_out_tdata != previous_tdata || usb_out_tkeep != previous_tkeep || usb_out_tlast != previous_tlast || usb_out_tid != previous_tid || usb_out_tuser != previous_tuser) begin
          $display("%0t ERROR usb_out beat changed or withdrawn before it was taken", $time);
          errors++;
        end
      end
      if (usb_out_tvalid && usb_out_tready) begin
        out_beats_data.push_back(usb_out_tdata);
        out_beats_keep.push_back(usb_out_tkeep);
        out_beats_user.push_back(usb_out_tuser);
        out_beats_tid.push_back(usb_out_tid);
        if (usb_out_tlast) begin
          check_out_packet();
        end
      end
      previous_waiting <= usb_out_tvalid && !usb_out_tready;
      previous_tdata <= usb_out_tdata;
      previous_tkeep <= usb_out_tkeep;
      previous_tlast <= usb_out_tlast;
      previous_tid <= usb_out_tid;
      previous_tuser <= usb_out_tuser;
      usb_out_tready <= random_range(0, 99) < out_ready_percent;
    end
  end

  // reset checks
  always @(posedge usb_clk) begin
    if (dut.u_usb_reset.srst && usb_out_tvalid) begin
      $display("%0t ERROR usb_out_tvalid high in usb reset", $time);
      errors++;
    end
    if ((dut.u_usb_reset.srst || dut.u_usb_reset.stop || core_srst) && usb_in_tready) begin
      $display("%0t ERROR usb_in_tready high while a domain is in reset", $time);
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (core_srst && !core_stop) begin
      $display("%0t ERROR core_srst without core_stop", $time);
      errors++;
    end
    if (dut.u_usb_reset.srst && dut.u_egress_writer.write) begin
      $display("%0t ERROR egress FIFO written while the usb domain is in reset", $time);
      errors++;
    end
    if (dut.u_usb_reset.srst && dut.u_ingress_reader.load) begin
      $display("%0t ERROR ingress FIFO read while the usb domain is in reset", $time);
      errors++;
    end
    if (dut.u_core_reset.halt || dut.u_usb_reset.halt || !core_rst_n || !usb_rst_n) begin
      disturbed_ps = $time;
    end
  end

  // resets that return in the leave phase of the previous one
  int core_leave_resets;
  int usb_leave_resets;

  always @(posedge core_clk) begin
    if (dut.u_core_reset.leave && dut.u_core_reset.reset_input) begin
      core_leave_resets++;
    end
  end

  always @(posedge usb_clk) begin
    if (dut.u_usb_reset.leave && dut.u_usb_reset.reset_input) begin
      usb_leave_resets++;
    end
  end

  // last beats without bytes folded into the entry before them
  int folds;

  always @(posedge usb_clk) begin
    if (dut.u_ingress_writer.fold) begin
      folds++;
    end
  end

  // internal reset length
  int core_srst_cycles;
  int usb_srst_cycles;

  always @(posedge core_clk) begin
    if (core_srst) begin
      core_srst_cycles++;
    end else begin
      if (core_srst_cycles != 0 && core_srst_cycles < 16) begin
        $display("%0t ERROR core_srst lasted %0d cycles", $time, core_srst_cycles);
        errors++;
      end
      core_srst_cycles = 0;
    end
  end

  always @(posedge usb_clk) begin
    if (dut.u_usb_reset.srst) begin
      usb_srst_cycles++;
    end else begin
      if (usb_srst_cycles != 0 && usb_srst_cycles < 8) begin
        $display("%0t ERROR usb reset lasted %0d cycles", $time, usb_srst_cycles);
        errors++;
      end
      usb_srst_cycles = 0;
    end
  end

  // reset release timing, in edges of the port's clock after the input rises
  int core_edges;
  int usb_edges;
  int usb_in_edges;
  int usb_out_edges;
  int usb_in_low[3];
  int usb_in_high[3];
  int usb_out_low;
  int usb_out_high;
  bit measure_core;
  bit measure_usb;
  bit measure_usb_in;
  bit measure_usb_out;
  int usb_in_cause;

  always @(posedge core_clk) begin
    if (measure_core) begin
      core_edges++;
      if (!core_stop) begin
        measure_core = 1'b0;
        if (core_edges != CORE_STOP_EDGE) begin
          $display("%0t ERROR core_stop low from core edge %0d after release, not %0d", $time, core_edges, CORE_STOP_EDGE);
          errors++;
        end
      end
    end
  end

  always @(posedge usb_clk) begin
    if (measure_usb) begin
      usb_edges++;
      if (!dut.u_usb_reset.srst) begin
        measure_usb = 1'b0;
        if (usb_edges != USB_SRST_EDGE) begin
          $display("%0t ERROR usb reset low from usb edge %0d after release, not %0d", $time, usb_edges, USB_SRST_EDGE);
          errors++;
        end
      end
    end
    if (measure_usb_in) begin
      usb_in_edges++;
      if (usb_in_tready) begin
        measure_usb_in = 1'b0;
        if (usb_in_edges < USB_IN_LOW[usb_in_cause] || usb_in_edges > USB_IN_HIGH[usb_in_cause]) begin
          $display("%0t ERROR usb_in took its first beat at usb edge %0d after release", $time, usb_in_edges);
          errors++;
        end
        usb_in_low[usb_in_cause] = usb_in_edges < usb_in_low[usb_in_cause] ? usb_in_edges : usb_in_low[usb_in_cause];
        usb_in_high[usb_in_cause] = usb_in_edges > usb_in_high[usb_in_cause] ? usb_in_edges : usb_in_high[usb_in_cause];
      end
    end
    if (measure_usb_out) begin
      usb_out_edges++;
      if (usb_out_tvalid) begin
        measure_usb_out = 1'b0;
        usb_out_low = usb_out_edges < usb_out_low ? usb_out_edges : usb_out_low;
        usb_out_high = usb_out_edges > usb_out_high ? usb_out_edges : usb_out_high;
      end
    end
  end

  // resets
  task automatic core_reset_pulse(longint width_ps, bit measure);
    cut_armed = 1'b1;
    core_rst_n = 1'b0;
    #(width_ps);
    core_rst_n = 1'b1;
    if (measure) begin
      core_edges = 0;
      measure_core = 1'b1;
      usb_in_edges = 0;
      usb_in_cause = 0;
      measure_usb_in = 1'b1;
    end
  endtask

  task automatic usb_reset_pulse(longint width_ps, bit measure);
    usb_rst_n = 1'b0;
    usb_in_tvalid = 1'b0;
    usb_out_tready = 1'b0;
    #(width_ps);
    usb_rst_n = 1'b1;
    if (measure) begin
      usb_edges = 0;
      measure_usb = 1'b1;
      usb_in_edges = 0;
      usb_in_cause = 1;
      measure_usb_in = 1'b1;
      usb_out_edges = 0;
      measure_usb_out = 1'b1;
    end
  endtask

  task automatic wait_quiet();
    wait (!dut.u_core_reset.halt && !dut.u_usb_reset.halt);
    repeat (20) @(posedge usb_clk);
  endtask

  task automatic drain();
    generate_link = 1'b0;
    generate_core = 1'b0;
    in_ready_percent = 100;
    out_ready_percent = 100;
    repeat (2000) @(posedge usb_clk);
  endtask

  task automatic final_checks();
    int leftover = 0;
    foreach (expect_data[i]) begin
      if (!lossable(expect_data[i].accepted_ps)) begin
        leftover++;
      end
    end
    foreach (expect_request[i]) begin
      if (!lossable(expect_request[i].accepted_ps)) begin
        leftover++;
      end
    end
    foreach (expect_prime[i]) begin
      if (!lossable(expect_prime[i].accepted_ps)) begin
        leftover++;
      end
    end
    foreach (expect_out_data[i]) begin
      if (!lossable(expect_out_data[i].accepted_ps)) begin
        leftover++;
      end
    end
    foreach (expect_response[i]) begin
      if (!lossable(expect_response[i].accepted_ps)) begin
        leftover++;
      end
    end
    foreach (expect_event[i]) begin
      if (!lossable(expect_event[i].accepted_ps)) begin
        leftover++;
      end
    end
    if (leftover != 0) begin
      $display("%0t ERROR %0d items were taken and never delivered", $time, leftover);
      errors++;
    end
    if (test_name == "traffic" && malformed_seen != malformed_sent) begin
      $display("%0t ERROR %0d malformed packets counted, %0d sent", $time, malformed_seen, malformed_sent);
      errors++;
    end
    if (cut_beats != 16'(cut_expected)) begin
      $display("%0t ERROR cut_beats %0d, expected %0d", $time, cut_beats, cut_expected);
      errors++;
    end
    $display("delivered: %0d bulk-out packets, %0d requests, %0d primes, %0d malformed of %0d", data_delivered, requests_delivered, primes_delivered, malformed_seen, malformed_sent);
    $display("delivered: %0d bulk-in packets, %0d responses, %0d events", out_delivered, responses_delivered, events_delivered);
    $display("folded: %0d last beats without bytes", folds);
    $display("cut: %0d usb_out packets closed by abort, %0d in_data packets closed by abort, %0d usb_in beats counted", cut_packets_usb_out, cut_packets_in_data, cut_beats);
  endtask

  // fixed latencies without contention, from the transfer edge to the edge
  // that raises the output
  longint prime_sent_ps;
  longint egress_written_ps;
  longint prime_latency_ps;
  longint egress_latency_ps;
  longint prime_low_ps;
  longint prime_high_ps;
  longint egress_low_ps;
  longint egress_high_ps;
  bit measure_prime;
  bit measure_egress;
  bit single_core_packet;

  always @(posedge core_clk) begin
    if (measure_prime && prime_valid) begin
      measure_prime = 1'b0;
      prime_latency_ps = $time - 2 * CORE_HALF_PS - prime_sent_ps;
      prime_low_ps = prime_latency_ps < prime_low_ps ? prime_latency_ps : prime_low_ps;
      prime_high_ps = prime_latency_ps > prime_high_ps ? prime_latency_ps : prime_high_ps;
    end
  end

  always @(posedge usb_clk) begin
    if (measure_egress && usb_out_tvalid) begin
      measure_egress = 1'b0;
      egress_latency_ps = $time - 2 * USB_HALF_PS - egress_written_ps;
      egress_low_ps = egress_latency_ps < egress_low_ps ? egress_latency_ps : egress_low_ps;
      egress_high_ps = egress_latency_ps > egress_high_ps ? egress_latency_ps : egress_high_ps;
    end
  end

  // throughput
  int usb_in_beats;
  int usb_out_beats;
  int window_cycles;
  bit measure_rate;

  always @(posedge usb_clk) begin
    if (measure_rate) begin
      window_cycles++;
      if (usb_in_tvalid && usb_in_tready) begin
        usb_in_beats++;
      end
      if (usb_out_tvalid && usb_out_tready) begin
        usb_out_beats++;
      end
    end
  end

  // tests
  task automatic run_traffic();
    generate_link = 1'b1;
    generate_core = 1'b1;
    long_packets = 1'b1;
    mix_percent = 4;
    in_ready_percent = 100;
    out_ready_percent = 100;
    core_gap_percent = 0;
    link_gap_percent = 0;
    repeat (500) @(posedge usb_clk);
    measure_rate = 1'b1;
    repeat (20000) @(posedge usb_clk);
    measure_rate = 1'b0;
    $display("FIGURE usb_in_beats_per_cycle %0.4f", real'(usb_in_beats) / real'(window_cycles));
    $display("FIGURE usb_out_beats_per_cycle %0.4f", real'(usb_out_beats) / real'(window_cycles));
    if (usb_in_beats * 100 < window_cycles * 99 || usb_out_beats * 100 < window_cycles * 99) begin
      $display("%0t ERROR full-rate traffic below one beat per usb_clk cycle", $time);
      errors++;
    end
    long_packets = 1'b0;
    mix_percent = 40;
    in_ready_percent = 60;
    out_ready_percent = 70;
    core_gap_percent = 10;
    link_gap_percent = 10;
    repeat (20000) @(posedge usb_clk);
    if (malformed_seen == 0 || requests_delivered == 0 || primes_delivered == 0 || responses_delivered == 0 || events_delivered == 0 || folds == 0) begin
      $display("%0t ERROR mixed traffic did not reach every channel", $time);
      errors++;
    end
  endtask

  task automatic mixed_traffic();
    generate_link = 1'b1;
    generate_core = 1'b1;
    long_packets = 1'b0;
    mix_percent = 20;
    in_ready_percent = 90;
    out_ready_percent = 90;
    core_gap_percent = 2;
    link_gap_percent = 0;
  endtask

  task automatic run_core_reset();
    mixed_traffic();
    for (int offset = 0; offset < 16; offset++) begin
      repeat (400 + offset * 7) @(posedge usb_clk);
      #(offset * 200 + 37);
      core_reset_pulse(MIN_RESET_PS, 1'b1);
      wait_quiet();
    end
    repeat (300) @(posedge usb_clk);
    #123;
    core_reset_pulse(3000, 1'b0);
    wait_quiet();
  endtask

  task automatic run_usb_reset();
    mixed_traffic();
    for (int offset = 0; offset < 16; offset++) begin
      repeat (400 + offset * 7) @(posedge core_clk);
      #(offset * 200 + 61);
      usb_reset_pulse(MIN_RESET_PS, 1'b1);
      wait_quiet();
    end
    repeat (300) @(posedge usb_clk);
    #311;
    usb_reset_pulse(2000, 1'b0);
    wait_quiet();
  endtask

  task automatic run_both_reset();
    mixed_traffic();
    for (int offset = 0; offset < 16; offset++) begin
      repeat (400 + offset * 5) @(posedge usb_clk);
      #(offset * 200 + 11);
      fork
        core_reset_pulse(MIN_RESET_PS + offset * 1000, 1'b0);
        begin
          #(offset * 3000);
          usb_reset_pulse(MIN_RESET_PS, 1'b0);
        end
      join
      usb_in_edges = 0;
      usb_in_cause = 2;
      measure_usb_in = 1'b1;
      wait_quiet();
    end
    // back to back: the second pulse falls in the first one's leave phase
    for (int offset = 0; offset < 8; offset++) begin
      repeat (300) @(posedge usb_clk);
      #(offset * 400 + 5);
      core_reset_pulse(MIN_RESET_PS, 1'b0);
      #(20000 + offset * 1250);
      core_reset_pulse(MIN_RESET_PS, 1'b0);
      wait_quiet();
      repeat (300) @(posedge usb_clk);
      #(offset * 400 + 5);
      usb_reset_pulse(MIN_RESET_PS, 1'b0);
      #(28000 + offset * 3200);
      usb_reset_pulse(MIN_RESET_PS, 1'b0);
      wait_quiet();
    end
    if (core_leave_resets == 0 || usb_leave_resets == 0) begin
      $display("%0t ERROR no reset returned in a leave phase", $time);
      errors++;
    end
  endtask

  task automatic run_latency();
    bit [63:0] word;
    for (int i = 0; i < 40; i++) begin
      repeat (30) @(posedge usb_clk);
      #(i * 83);
      word = {$urandom, $urandom};
      word[7:0] = EVENT_PRIME;
      link_queue.push_back(make_single(KIND_EVENT, word, 8'hFF));
      measure_prime = 1'b1;
      repeat (30) @(posedge core_clk);
      #(i * 31);
      single_core_packet = 1'b1;
      measure_egress = 1'b1;
    end
    repeat (50) @(posedge usb_clk);
    $display("FIGURE prime_latency_ps %0d to %0d", prime_low_ps, prime_high_ps);
    $display("FIGURE egress_latency_ps %0d to %0d", egress_low_ps, egress_high_ps);
    if (prime_low_ps <= 2 * USB_HALF_PS + 4 * CORE_HALF_PS || prime_high_ps > 2 * USB_HALF_PS + 6 * CORE_HALF_PS) begin
      $display("%0t ERROR prime latency outside one usb_clk cycle and two to three core_clk cycles", $time);
      errors++;
    end
    if (egress_low_ps <= 4 * USB_HALF_PS || egress_high_ps > 6 * USB_HALF_PS) begin
      $display("%0t ERROR egress latency outside two to three usb_clk cycles", $time);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    prime_low_ps = 1000000;
    prime_high_ps = 0;
    egress_low_ps = 1000000;
    egress_high_ps = 0;
    single_core_packet = 1'b0;
    disturbed_ps = 0;
    usb_in_low = '{1000, 1000, 1000};
    usb_in_high = '{0, 0, 0};
    usb_out_low = 1000;
    usb_out_high = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    usb_rst_n = 1'b0;
    generate_link = 1'b0;
    generate_core = 1'b0;
    in_ready_percent = 100;
    out_ready_percent = 100;
    link_gap_percent = 0;
    core_gap_percent = 0;
    mix_percent = 10;
    long_packets = 1'b0;
    usb_in_tvalid = 1'b0;
    out_data_valid = 1'b0;
    reg_response_valid = 1'b0;
    credit_valid = 1'b0;
    erdy_valid = 1'b0;
    in_data_ready = 1'b0;
    reg_request_ready = 1'b0;
    usb_out_tready = 1'b0;
    #(100000);
    core_rst_n = 1'b1;
    #(4321);
    usb_rst_n = 1'b1;
    wait_quiet();
    case (test_name)
      "traffic": run_traffic();
      "core_reset": run_core_reset();
      "usb_reset": run_usb_reset();
      "both_reset": run_both_reset();
      "latency": run_latency();
      default: begin
        $display("%0t ERROR unknown test %s", $time, test_name);
        errors++;
      end
    endcase
    drain();
    final_checks();
    if (usb_in_high[0] > 0) begin
      $display("FIGURE usb_in_first_beat_after_core_reset %0d to %0d usb edges", usb_in_low[0], usb_in_high[0]);
    end
    if (usb_in_high[2] > 0) begin
      $display("FIGURE usb_in_first_beat_after_both_resets %0d to %0d usb edges after the later release", usb_in_low[2], usb_in_high[2]);
    end
    if (usb_in_high[1] > 0) begin
      $display("FIGURE usb_in_first_beat_after_usb_reset %0d to %0d usb edges", usb_in_low[1], usb_in_high[1]);
      $display("FIGURE usb_out_first_beat_after_usb_reset %0d to %0d usb edges", usb_out_low, usb_out_high);
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1000000000);
    $display("FAIL %s watchdog", test_name);
    $finish;
  end

endmodule
