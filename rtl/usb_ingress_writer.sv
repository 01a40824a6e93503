module usb_ingress_writer
  import ssb_pkg::*;
(
  input  logic usb_clk,
  input  logic srst,
  input  logic scan_en,
  input  logic halt,
  input  logic halt_next,
  input  logic flush,
  input  logic peer_stopped,
  input  logic peer_running,

  input  logic usb_in_tvalid,
  output logic usb_in_tready,
  input  logic [63:0] usb_in_tdata,
  input  logic [7:0] usb_in_tkeep,
  input  logic usb_in_tlast,
  input  logic [6:0] usb_in_tid,
  input  logic [1:0] usb_in_tuser,
  input  logic [DRIVES-1:0] credit_void,

  output logic [7:0][84:0] low_entries,
  output logic [7:0][63:0] high_entries,
  output logic [7:0][8:0] control_entries,
  output logic [3:0] write_gray,
  input  logic [3:0] read_gray,

  output logic [15:0] cut_gray
);

  logic beat_valid;
  logic [63:0] beat_data;
  logic [7:0] beat_keep;
  logic beat_last;
  logic [6:0] beat_tid;
  logic [1:0] beat_kind;
  logic [DRIVES-1:0] beat_void;

  logic in_packet;
  logic discard;
  logic discard_cut;
  logic phase;
  logic held;
  logic held_last;

  logic first;
  logic malformed;
  logic go;
  logic drop;
  logic fold;
  logic write_low;
  logic write_high;
  logic low_last;
  logic complete;
  logic complete_last;
  logic publish_held;
  logic publish;
  logic count_cut;

  logic in_packet_next;
  logic held_next;
  logic phase_next;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer_next;
  logic [2:0] write_index;
  logic [4:0] used_next;

  logic [1:0] low_kind;
  logic [7:0] low_keep;
  logic [7:0] control_keep;
  logic control_last;
  logic [7:0] low_enable;
  logic [7:0] high_enable;
  logic [7:0] control_enable;

  logic [15:0] cut_count;
  logic [15:0] cut_count_next;

  // input register
  always_ff @(posedge usb_clk) begin
    if (srst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= usb_in_tvalid && usb_in_tready;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (usb_in_tvalid && usb_in_tready) begin
      beat_data <= usb_in_tdata;
      beat_keep <= usb_in_tkeep;
      beat_last <= usb_in_tlast;
      beat_tid <= usb_in_tid;
      beat_kind <= usb_in_tuser;
      beat_void <= credit_void;
    end
  end

  // classification at the first beat of a packet
  always_comb begin
    first = !in_packet;
    malformed = 1'b0;
    if (beat_kind == KIND_ABORT) begin
      malformed = 1'b1;
    end
    if ((beat_kind == KIND_REGISTER || beat_kind == KIND_EVENT) && (!beat_last || beat_keep != 8'hFF)) begin
      malformed = 1'b1;
    end
    if (beat_kind == KIND_EVENT && beat_data[7:0] != EVENT_PRIME) begin
      malformed = 1'b1;
    end
    if (beat_kind == KIND_DATA && beat_last && beat_keep == 8'h00) begin
      malformed = 1'b1;
    end
    malformed = malformed && first;
  end

  // packing
  // A complete entry that does not end its packet is held back from the
  // reader for one beat. A following last beat with no bytes is then folded
  // into it, so that every packet ends on a beat with at least one byte.
  assign go = beat_valid && !halt;
  assign drop = in_packet && discard;
  assign fold = go && in_packet && !discard && !phase && held && beat_last && beat_keep == 8'h00;
  assign write_low = go && !drop && !fold && !phase;
  assign write_high = go && !drop && phase;
  assign low_last = beat_last || malformed;
  assign complete = write_high || (write_low && low_last);
  assign complete_last = (write_high && beat_last) || (write_low && low_last);
  assign publish_held = !halt && held && (held_last || write_low || fold);
  assign publish = publish_held || (complete_last && !held);
  assign count_cut = go && drop && discard_cut;

  assign in_packet_next = beat_valid ? !beat_last : in_packet;
  assign held_next = complete ? (held || !complete_last) : (held && !publish_held);

  always_comb begin
    phase_next = phase;
    if (write_low) begin
      phase_next = !low_last;
    end else if (write_high) begin
      phase_next = 1'b0;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (srst) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      discard_cut <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      discard <= in_packet_next && (discard || (beat_valid && malformed) || peer_stopped);
      discard_cut <= in_packet_next && (discard_cut || peer_stopped);
    end
  end

  always_ff @(posedge usb_clk) begin
    if (flush) begin
      phase <= 1'b0;
      held <= 1'b0;
      held_last <= 1'b0;
    end else begin
      phase <= phase_next;
      held <= held_next;
      if (complete) begin
        held_last <= complete_last;
      end
    end
  end

  // write pointer, published entries only
  async_fifo_pointer #(
    .BITS(4)
  ) u_write_pointer (
    .clk(usb_clk),
    .clear(flush),
    .advance(publish),
    .peer_gray(read_gray),
    .pointer(write_pointer),
    .gray(write_gray),
    .peer_pointer(read_pointer)
  );

  assign write_index = write_pointer[2:0] + {2'b00, held};

  // room for the beat in the input register and two more
  assign write_pointer_next = flush ? 4'd0 : write_pointer + {3'b000, publish};
  assign used_next = {1'b0, write_pointer_next - read_pointer} + {4'd0, held_next} + {4'd0, phase_next};

  always_ff @(posedge usb_clk) begin
    usb_in_tready <= !halt_next && peer_running && used_next <= 5'd6;
  end

  // storage
  assign low_kind = malformed ? KIND_ABORT : (first ? beat_kind : KIND_DATA);
  assign low_keep = beat_last ? beat_keep : 8'hFF;

  always_comb begin
    control_keep = 8'h00;
    if (write_high) begin
      control_keep = low_keep;
    end else if (fold) begin
      control_keep = 8'hFF;
    end
  end

  assign control_last = fold || complete_last;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_enable[i] = write_low && write_index == 3'(i);
      high_enable[i] = write_high && write_index == 3'(i);
      control_enable[i] = ((write_low || write_high) && write_index == 3'(i)) || (fold && write_pointer[2:0] == 3'(i));
    end
  end

  // the credit flags taken with a packet's first beat go with it to the queue manager
  async_fifo_storage #(
    .WIDTH(85),
    .DEPTH(8)
  ) u_low_storage (
    .clk(usb_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write_enable(low_enable),
    .write_data({beat_void, beat_tid, low_kind, low_keep, beat_data}),
    .entries(low_entries)
  );

  async_fifo_storage #(
    .WIDTH(64),
    .DEPTH(8)
  ) u_high_storage (
    .clk(usb_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write_enable(high_enable),
    .write_data(beat_data),
    .entries(high_entries)
  );

  async_fifo_storage #(
    .WIDTH(9),
    .DEPTH(8)
  ) u_control_storage (
    .clk(usb_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write_enable(control_enable),
    .write_data({control_last, control_keep}),
    .entries(control_entries)
  );

  // beats discarded after a core reset cut, as a gray code for the core
  assign cut_count_next = cut_count + 1'b1;

  always_ff @(posedge usb_clk) begin
    if (srst) begin
      cut_count <= '0;
      cut_gray <= '0;
    end else if (count_cut && cut_count != 16'hFFFF) begin
      cut_count <= cut_count_next;
      cut_gray <= cut_count_next ^ (cut_count_next >> 1);
    end
  end

endmodule
