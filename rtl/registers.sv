module registers
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic srst,
  input  logic scan_en,

  input  logic request_valid,
  output logic request_ready,
  // bits outside the address, write and data fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  stream_t request_tag,

  output logic response_valid,
  input  logic response_ready,
  output logic [63:0] response_data,
  output stream_t response_tag,

  output count_t [WRITE_PORTS-1:0] quota,
  output logic [2*STREAMS-1:0] stream_map,
  output logic [DRIVES-1:0] drive_in_enable,
  output logic [DRIVES-1:0] drive_out_enable,
  output logic scheduler_enable,

  input  count_t [WRITE_PORTS-1:0] held,
  input  count_t [DRIVES-1:0] out_committed,
  input  logic [DRIVES-1:0][4:0] in_packet_rest,
  input  count_t free_cells,

  input  logic oversize_out_pulse,
  input  logic refused_pulse,
  input  logic malformed_pulse,
  input  logic [DRIVES-1:0] oversize_in_pulse,
  input  logic [WRITE_PORTS-1:0] empty_pulse,
  input  logic cut_pulse,
  input  logic [15:0] cut_beats
);

  localparam logic [31:0] BLOCK_ID = 32'h5353_4201;
  localparam logic [8:0] CONTROL_RESET = 9'h1FF;
  localparam count_t QUOTA_USB_RESET = count_t'(CELLS / 2);
  localparam count_t QUOTA_DRIVE_RESET = count_t'(CELLS / 8);
  localparam count_t QUOTA_USB_MINIMUM = count_t'(64);
  localparam count_t QUOTA_DRIVE_MINIMUM = count_t'(16);
  localparam int MAP_WORDS = 2 * STREAMS / 32;
  localparam int COUNTERS = 7;

  // register addresses
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_QUOTA = 12'h004;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h010;
  localparam logic [11:0] ADDRESS_MAP = 12'h100;

  // counter numbers, in address order
  localparam int ERR_OVERSIZE_OUT = 0;
  localparam int ERR_NO_CREDIT = 1;
  localparam int ERR_MALFORMED = 2;
  localparam int ERR_QUOTA = 3;
  localparam int ERR_OVERSIZE_IN = 4;
  localparam int ERR_EMPTY = 5;
  localparam int CUT_PACKETS = 6;

  logic [11:0] address;
  logic write;
  logic [31:0] write_data;
  logic accept;
  logic write_accept;

  logic [8:0] control;

  logic quota_write;
  port_t quota_port;
  count_t quota_value;
  logic quota_check;
  port_t quota_check_port;
  count_t quota_check_value;
  logic quota_too_low;
  count_t usb_quota;
  count_t [DRIVES-1:0] share_term;
  logic [1:0] share_remainder;
  count_t [WRITE_PORTS-1:1] quota_term;
  logic [12:0] quota_sum;
  logic quota_refused;
  logic quota_apply;

  logic event_oversize_out;
  logic event_refused;
  logic [1:0] event_malformed;
  logic [DRIVES-1:0] event_oversize_in;
  logic [DRIVES-1:0] event_empty;
  logic event_cut;
  logic [2:0] oversize_in_count;
  logic [2:0] empty_count;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0][15:0] counter;

  logic quota_clock;
  logic response_clock;
  logic event_pulse;
  logic event_held;
  logic counter_clock;

  port_t quota_read_port;
  port_t held_read_port;
  logic [31:0] read_value;
  logic read_hit;

  // request fields
  assign address = request_data[11:0];
  assign write = request_data[15];
  assign write_data = request_data[63:32];

  // one request at a time, held off while a read answer or a quota check is pending
  assign request_ready = ~response_valid & ~quota_check;
  assign accept = request_valid & request_ready;
  assign write_accept = accept & write;

  // control and map
  register_gated #(
    .WIDTH(9),
    .RESET_VALUE(CONTROL_RESET)
  ) u_control (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write(write_accept && address == ADDRESS_CONTROL),
    .write_data(write_data[8:0]),
    .value(control)
  );

  assign drive_in_enable = control[3:0];
  assign drive_out_enable = control[7:4];
  assign scheduler_enable = control[8];

  // stream s resets to drive s mod 4, two bits per stream
  for (genvar word = 0; word < MAP_WORDS; word++) begin : g_map
    register_gated #(
      .WIDTH(32),
      .RESET_VALUE(32'hE4E4_E4E4)
    ) u_map (
      .core_clk(core_clk),
      .srst(srst),
      .scan_en(scan_en),
      .write(write_accept && address == ADDRESS_MAP + 12'(word)),
      .write_data(write_data),
      .value(stream_map[32*word +: 32])
    );
  end

  // quota check, terms registered at the request and summed in the next cycle
  // usb_in's term is taken drive by drive, because the queue manager tops up
  // every drive's credits to its share without another write
  assign quota_write = write_accept && address >= ADDRESS_QUOTA && address < ADDRESS_QUOTA + 12'(WRITE_PORTS);
  assign quota_port = port_t'(address[3:0] - ADDRESS_QUOTA[3:0]);
  assign quota_value = write_data[9:0];
  assign usb_quota = (quota_port == port_t'(PORT_USB)) ? quota_value : quota[PORT_USB];

  always_ff @(posedge core_clk) begin
    if (srst) begin
      quota_check <= 1'b0;
    end else begin
      quota_check <= quota_write;
    end
  end

  ssb_clock_gate u_quota_check_gate (
    .clk(core_clk),
    .enable(quota_write || srst),
    .scan_en(scan_en),
    .gated_clk(quota_clock)
  );

  always_ff @(posedge quota_clock) begin
    if (srst) begin
      quota_check_port <= '0;
      quota_check_value <= '0;
      quota_too_low <= 1'b0;
      share_term <= '0;
      share_remainder <= '0;
      quota_term <= '0;
    end else if (quota_write) begin
      quota_check_port <= quota_port;
      quota_check_value <= quota_value;
      quota_too_low <= quota_value < ((quota_port == port_t'(PORT_USB)) ? QUOTA_USB_MINIMUM : QUOTA_DRIVE_MINIMUM);
      for (int drive = 0; drive < DRIVES; drive++) begin
        share_term[drive] <= ({2'd0, usb_quota[9:2]} > out_committed[drive]) ? {2'd0, usb_quota[9:2]} : out_committed[drive];
      end
      share_remainder <= usb_quota[1:0];
      for (int port = 1; port < WRITE_PORTS; port++) begin
        count_t limit;
        count_t committed;
        limit = (quota_port == port_t'(port)) ? quota_value : quota[port];
        committed = held[port] + 10'(in_packet_rest[port - 1]);
        quota_term[port] <= (limit > committed) ? limit : committed;
      end
    end
  end

  always_comb begin
    quota_sum = 13'(share_remainder);
    for (int drive = 0; drive < DRIVES; drive++) begin
      quota_sum = quota_sum + 13'(share_term[drive]);
    end
    for (int port = 1; port < WRITE_PORTS; port++) begin
      quota_sum = quota_sum + 13'(quota_term[port]);
    end
  end

  assign quota_refused = quota_check & (quota_too_low | (quota_sum > 13'(CELLS)));
  assign quota_apply = quota_check & ~quota_refused;

  for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_quota
    register_gated #(
      .WIDTH($bits(count_t)),
      .RESET_VALUE((port == PORT_USB) ? QUOTA_USB_RESET : QUOTA_DRIVE_RESET)
    ) u_quota (
      .core_clk(core_clk),
      .srst(srst),
      .scan_en(scan_en),
      .write(quota_apply && quota_check_port == port_t'(port)),
      .write_data(quota_check_value),
      .value(quota[port])
    );
  end

  // event and counter clock
  // the event stage and the counters move only on an event pulse, a quota
  // check or a register write
  assign event_pulse = oversize_out_pulse || refused_pulse || malformed_pulse || (oversize_in_pulse != '0)
    || (empty_pulse != '0) || cut_pulse;
  assign event_held = event_oversize_out || event_refused || (event_malformed != '0) || (event_oversize_in != '0)
    || (event_empty != '0) || event_cut;

  ssb_clock_gate u_counter_gate (
    .clk(core_clk),
    .enable(event_pulse || event_held || quota_check || write_accept || srst),
    .scan_en(scan_en),
    .gated_clk(counter_clock)
  );

  // event stage, a zero-byte packet on usb_in counts as malformed
  always_ff @(posedge counter_clock) begin
    if (srst) begin
      event_oversize_out <= 1'b0;
      event_refused <= 1'b0;
      event_malformed <= '0;
      event_oversize_in <= '0;
      event_empty <= '0;
      event_cut <= 1'b0;
    end else begin
      event_oversize_out <= oversize_out_pulse;
      event_refused <= refused_pulse;
      event_malformed <= {malformed_pulse, empty_pulse[PORT_USB]};
      event_oversize_in <= oversize_in_pulse;
      event_empty <= empty_pulse[WRITE_PORTS-1:1];
      event_cut <= cut_pulse;
    end
  end

  always_comb begin
    oversize_in_count = '0;
    empty_count = '0;
    for (int drive = 0; drive < DRIVES; drive++) begin
      oversize_in_count = oversize_in_count + 3'(event_oversize_in[drive]);
      empty_count = empty_count + 3'(event_empty[drive]);
    end
  end

  // counters
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = write_accept && address == ADDRESS_COUNTER + 12'(index);
    end
  end

  register_counter #(
    .STEP_WIDTH(1)
  ) u_oversize_out (
    .core_clk(counter_clock),
    .srst(srst),
    .step(event_oversize_out),
    .clear(counter_clear[ERR_OVERSIZE_OUT]),
    .count(counter[ERR_OVERSIZE_OUT])
  );

  register_counter #(
    .STEP_WIDTH(1)
  ) u_no_credit (
    .core_clk(counter_clock),
    .srst(srst),
    .step(event_refused),
    .clear(counter_clear[ERR_NO_CREDIT]),
    .count(counter[ERR_NO_CREDIT])
  );

  register_counter #(
    .STEP_WIDTH(2)
  ) u_malformed (
    .core_clk(counter_clock),
    .srst(srst),
    .step(2'(event_malformed[1]) + 2'(event_malformed[0])),
    .clear(counter_clear[ERR_MALFORMED]),
    .count(counter[ERR_MALFORMED])
  );

  register_counter #(
    .STEP_WIDTH(1)
  ) u_quota_refused (
    .core_clk(counter_clock),
    .srst(srst),
    .step(quota_refused),
    .clear(counter_clear[ERR_QUOTA]),
    .count(counter[ERR_QUOTA])
  );

  register_counter #(
    .STEP_WIDTH(3)
  ) u_oversize_in (
    .core_clk(counter_clock),
    .srst(srst),
    .step(oversize_in_count),
    .clear(counter_clear[ERR_OVERSIZE_IN]),
    .count(counter[ERR_OVERSIZE_IN])
  );

  register_counter #(
    .STEP_WIDTH(3)
  ) u_empty (
    .core_clk(counter_clock),
    .srst(srst),
    .step(empty_count),
    .clear(counter_clear[ERR_EMPTY]),
    .count(counter[ERR_EMPTY])
  );

  register_counter #(
    .STEP_WIDTH(1)
  ) u_cut_packets (
    .core_clk(counter_clock),
    .srst(srst),
    .step(event_cut),
    .clear(counter_clear[CUT_PACKETS]),
    .count(counter[CUT_PACKETS])
  );

  // read data
  assign quota_read_port = port_t'(address[3:0] - 4'h4);
  assign held_read_port = port_t'(address[3:0] - 4'h9);

  always_comb begin
    read_value = '0;
    read_hit = 1'b1;
    case (address)
      12'h000: read_value = BLOCK_ID;
      12'h001: read_value = 32'(control);
      12'h002: read_value = {12'd0, 4'(BANK_PAIRS), 6'd0, 10'(CELLS)};
      12'h003: read_value = 32'(free_cells);
      12'h004, 12'h005, 12'h006, 12'h007, 12'h008: read_value = 32'(quota[quota_read_port]);
      12'h009, 12'h00A, 12'h00B, 12'h00C, 12'h00D: read_value = 32'(held[held_read_port]);
      12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016: read_value = 32'(counter[address[2:0]]);
      12'h017: read_value = 32'(cut_beats);
      12'h100, 12'h101, 12'h102, 12'h103, 12'h104, 12'h105, 12'h106, 12'h107: read_value = stream_map[32*address[2:0] +: 32];
      default: read_hit = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (srst) begin
      response_valid <= 1'b0;
    end else if (accept && !write) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  ssb_clock_gate u_response_gate (
    .clk(core_clk),
    .enable((accept && !write) || srst),
    .scan_en(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (srst) begin
      response_data <= '0;
      response_tag <= '0;
    end else if (accept && !write) begin
      response_data <= {read_value, 15'd0, ~read_hit, 4'd0, address};
      response_tag <= request_tag;
    end
  end

endmodule
