module burst_packer
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic usb_link_down,

  input  logic burst_valid,
  output logic burst_ready,
  input  stream_t burst_stream,
  input  logic [4:0] burst_credit,

  output logic burst_done_valid,
  output stream_t burst_done_stream,
  output logic [4:0] burst_done_unused,

  output logic descriptor_valid,
  input  logic descriptor_ready,
  output stream_t descriptor_stream,
  input  logic descriptor_response_valid,
  input  cell_t descriptor_head,
  input  logic [7:0] descriptor_packets,

  output logic remove_valid,
  input  logic remove_ready,
  output stream_t remove_stream,
  output cell_t remove_last,
  input  logic remove_done,
  input  cell_t remove_next_head,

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

  output logic out_data_valid,
  input  logic out_data_ready,
  output beat_t out_data,

  output logic cut_pulse
);

  localparam int SKID_DEPTH = 3;

  logic unused_second;

  // active burst
  logic active;
  logic waiting;
  stream_t active_stream;
  logic [4:0] active_credit;
  logic [4:0] active_target;
  logic [4:0] active_started;
  logic active_outstanding;
  logic head_valid;
  cell_t head_cell;
  logic link_lost;
  logic stop;

  // burst whose last packet waits for its remove
  logic closing;
  stream_t closing_stream;
  logic [4:0] closing_unused;

  logic take;
  logic can_take;
  logic start_valid;
  logic start_ready;
  logic started;
  cell_t start_cell;
  logic described;
  logic [4:0] target;
  logic closing_done;
  logic active_done;
  logic retire;
  logic continue_burst;
  logic arrival;
  cell_t arrival_cell;
  logic active_clock;
  logic head_clock;
  logic done_clock;

  // next burst is taken once every packet of the current one has started
  assign can_take = !waiting && (!active || (active_started == active_target && active_outstanding && !closing && !head_valid));
  assign descriptor_valid = burst_valid && can_take;
  assign descriptor_stream = burst_stream;
  assign burst_ready = can_take && descriptor_ready;
  assign take = burst_valid && burst_ready;

  // credits are withdrawn when the link goes down, so the burst ends even if the link is back by then
  assign stop = usb_link_down || link_lost;
  assign described = descriptor_response_valid && waiting;
  assign target = stop ? 5'd0 : descriptor_packets < 8'(active_credit) ? descriptor_packets[4:0] : active_credit;

  assign closing_done = remove_done && closing;
  assign continue_burst = remove_done && !closing && active_started != active_target && !stop;
  assign arrival = (described && target != 5'd0) || continue_burst;
  assign arrival_cell = described ? descriptor_head : remove_next_head;

  // a waiting start is withdrawn on stop, and its packet stays in the stream
  assign start_valid = (head_valid && !stop) || arrival;
  assign start_cell = head_valid ? head_cell : arrival_cell;
  assign started = start_valid && start_ready;

  assign active_done = active && !waiting && !active_outstanding && !head_valid && active_started == active_target && !closing;
  assign retire = take && active && remove_done;

  always_ff @(posedge core_clk) begin
    if (srst) begin
      active <= 1'b0;
      waiting <= 1'b0;
      closing <= 1'b0;
      head_valid <= 1'b0;
      active_outstanding <= 1'b0;
      active_started <= '0;
      active_target <= '0;
    end else begin
      if (take) begin
        active <= 1'b1;
        waiting <= 1'b1;
        active_started <= '0;
        active_outstanding <= 1'b0;
        closing <= active && !remove_done;
      end else begin
        if (closing_done) begin
          closing <= 1'b0;
        end
        if (active_done) begin
          active <= 1'b0;
        end
        if (described) begin
          waiting <= 1'b0;
          active_target <= target;
        end
        if (remove_done && !closing) begin
          active_outstanding <= 1'b0;
          if (!continue_burst) begin
            active_target <= active_started;
          end
        end
        if (head_valid && stop) begin
          active_target <= active_started;
        end
        if (started) begin
          active_started <= active_started + 5'd1;
          active_outstanding <= 1'b1;
        end
      end
      head_valid <= start_valid && !start_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      link_lost <= 1'b0;
    end else if (take) begin
      link_lost <= usb_link_down;
    end else if (usb_link_down) begin
      link_lost <= 1'b1;
    end
  end

  ssb_clock_gate u_active_stream_gate (
    .clk(core_clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (take) begin
      active_stream <= burst_stream;
      active_credit <= burst_credit;
      closing_stream <= active_stream;
      closing_unused <= active_credit - active_started;
    end
  end

  // the head cell gate opens on any descriptor answer or remove, ahead of the
  // packet count compare in arrival
  ssb_clock_gate u_head_cell_gate (
    .clk(core_clk),
    .enable(described || remove_done),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (arrival) begin
      head_cell <= arrival_cell;
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      burst_done_valid <= 1'b0;
    end else begin
      burst_done_valid <= closing_done || active_done || retire;
    end
  end

  ssb_clock_gate u_burst_done_gate (
    .clk(core_clk),
    .enable(remove_done || active_done),
    .scan_en(scan_en),
    .gated_clk(done_clock)
  );

  always_ff @(posedge done_clock) begin
    if (closing_done) begin
      burst_done_stream <= closing_stream;
      burst_done_unused <= closing_unused;
    end else if (active_done || retire) begin
      burst_done_stream <= active_stream;
      burst_done_unused <= active_credit - active_started;
    end
  end

  // packets cut by a usb reset
  // Every packet in progress while the link is down is dropped to its end,
  // also after the link is back, so that no data beat goes out ahead of the
  // restore events and no tail is sent as a whole packet.
  logic reader_valid;
  logic reader_ready;
  beat_t reader_beat;
  logic finished;
  logic [3:0] in_progress;
  logic [3:0] in_progress_next;
  logic [3:0] discard_left;
  logic dropping;

  assign dropping = usb_link_down || discard_left != 4'd0;
  assign out_data_valid = reader_valid && !dropping;
  assign out_data = reader_beat;
  assign reader_ready = dropping || out_data_ready;
  assign finished = reader_valid && reader_ready && reader_beat.last;
  assign in_progress_next = in_progress + 4'(started) - 4'(finished);

  always_ff @(posedge core_clk) begin
    if (srst) begin
      in_progress <= '0;
      discard_left <= '0;
      cut_pulse <= 1'b0;
    end else begin
      in_progress <= in_progress_next;
      if (usb_link_down) begin
        discard_left <= in_progress_next;
      end else if (finished && discard_left != 4'd0) begin
        discard_left <= discard_left - 4'd1;
      end
      cut_pulse <= finished && dropping;
    end
  end

  cell_reader #(
    .DEPTH(SKID_DEPTH),
    .BYPASS(1'b1),
    .GATE_START(1'b0)
  ) u_reader (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_cell(start_cell),
    .remove_valid(remove_valid),
    .remove_ready(remove_ready),
    .remove_last(remove_last),
    .remove_stream(remove_stream),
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
    .beat_valid(reader_valid),
    .beat_ready(reader_ready),
    .beat(reader_beat),
    .beat_second_valid(unused_second)
  );

endmodule
