module registers_tb;
  import ssb_pkg::*;

  // largest quotas that the cells built allow: drive 0 beside usb_in at 64
  // and the other drives at reset, then usb_in beside drive 0 at 100 and
  // drive 1 holding 36 cells over its quota
  localparam int DRIVE_QUOTA_FULL = CELLS - 64 - 3 * (CELLS / 8);
  localparam int USB_QUOTA_FULL = CELLS - 100 - (CELLS / 8 + 36) - 2 * (CELLS / 8);

  logic core_clk;
  logic srst;
  logic request_valid;
  logic request_ready;
  logic [63:0] request_data;
  stream_t request_tag;
  logic response_valid;
  logic response_ready;
  logic [63:0] response_data;
  stream_t response_tag;
  count_t [WRITE_PORTS-1:0] quota;
  logic [2*STREAMS-1:0] stream_map;
  logic [DRIVES-1:0] drive_in_enable;
  logic [DRIVES-1:0] drive_out_enable;
  logic scheduler_enable;
  count_t [WRITE_PORTS-1:0] held;
  count_t free_cells;
  logic oversize_out_pulse;
  logic refused_pulse;
  logic malformed_pulse;
  logic [DRIVES-1:0] oversize_in_pulse;
  logic [WRITE_PORTS-1:0] empty_pulse;
  logic cut_pulse;
  logic [15:0] cut_beats;

  registers u_registers (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .request_tag(request_tag),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_data(response_data),
    .response_tag(response_tag),
    .quota(quota),
    .stream_map(stream_map),
    .drive_in_enable(drive_in_enable),
    .drive_out_enable(drive_out_enable),
    .scheduler_enable(scheduler_enable),
    .held(held),
    .out_committed({30'd0, held[0]}),
    .in_packet_rest('0),
    .free_cells(free_cells),
    .oversize_out_pulse(oversize_out_pulse),
    .refused_pulse(refused_pulse),
    .malformed_pulse(malformed_pulse),
    .oversize_in_pulse(oversize_in_pulse),
    .empty_pulse(empty_pulse),
    .cut_pulse(cut_pulse),
    .cut_beats(cut_beats)
  );

  initial begin
    core_clk = 1'b0;
    forever #625 core_clk = ~core_clk;
  end

  int errors;
  int cycle;
  logic [63:0] responses [$];
  stream_t response_tags [$];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (response_valid && response_ready) begin
      responses.push_back(response_data);
      response_tags.push_back(response_tag);
    end
  end

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #2;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, message);
    end
  endtask

  task automatic send(input int address, input bit write, input logic [31:0] data, input int tag);
    request_valid = 1'b1;
    request_data = {data, 16'd0, write, 3'd0, 12'(address)};
    request_tag = stream_t'(tag);
    while (!request_ready) begin
      step();
    end
    step();
    request_valid = 1'b0;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    send(address, 1'b1, data, 0);
    step(3);
  endtask

  // read and check the whole response beat
  task automatic read_register(input int address, output logic [31:0] value, output bit hit);
    logic [63:0] beat;
    int tag;
    tag = (address * 5 + 3) % 128;
    responses.delete();
    response_tags.delete();
    send(address, 1'b0, 32'hFFFF_FFFF, tag);
    for (int wait_cycles = 0; wait_cycles < 20 && responses.size() == 0; wait_cycles++) begin
      step();
    end
    check(responses.size() == 1, $sformatf("one response for read of 0x%03x", address));
    beat = responses.size() > 0 ? responses[0] : 64'd0;
    check(response_tags.size() > 0 && int'(response_tags[0]) == tag, $sformatf("tag of read of 0x%03x", address));
    check(beat[11:0] == 12'(address) && beat[15:12] == 4'd0 && beat[31:17] == 15'd0, $sformatf("response header of 0x%03x: %016x", address, beat));
    value = beat[63:32];
    hit = !beat[16];
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string message);
    logic [31:0] value;
    bit hit;
    read_register(address, value, hit);
    check(hit && value == expected, $sformatf("%s: 0x%03x read %08x hit %0d, expected %08x", message, address, value, hit, expected));
  endtask

  task automatic expect_missing(input int address);
    logic [31:0] value;
    bit hit;
    read_register(address, value, hit);
    check(!hit && value == 32'd0, $sformatf("0x%03x is not a register: read %08x hit %0d", address, value, hit));
  endtask

  function automatic logic [31:0] map_reset();
    logic [31:0] value;
    for (int stream = 0; stream < 16; stream++) begin
      value[2*stream +: 2] = 2'(stream % 4);
    end
    return value;
  endfunction

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      signal = 1'b1;
      step();
      signal = 1'b0;
      step();
    end
  endtask

  initial begin
    int quota_refusals;
    errors = 0;
    cycle = 0;
    srst = 1'b1;
    request_valid = 1'b0;
    request_data = '0;
    request_tag = '0;
    response_ready = 1'b1;
    held = '0;
    free_cells = count_t'(CELLS);
    oversize_out_pulse = 1'b0;
    refused_pulse = 1'b0;
    malformed_pulse = 1'b0;
    oversize_in_pulse = '0;
    empty_pulse = '0;
    cut_pulse = 1'b0;
    cut_beats = 16'd0;
    step(4);
    srst = 1'b0;
    step();

    // reset values
    check(request_ready && !response_valid, "idle after reset");
    expect_register('h000, 32'h5353_4201, "ID");
    expect_register('h001, 32'h0000_01FF, "CONTROL");
    expect_register('h002, (32'(BANK_PAIRS) << 16) | 32'(CELLS), "CELLS");
    expect_register('h003, 32'(CELLS), "FREE");
    expect_register('h004, 32'(CELLS / 2), "QUOTA_USB");
    for (int port = 1; port < WRITE_PORTS; port++) begin
      expect_register('h004 + port, 32'(CELLS / 8), "QUOTA_DRV");
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      expect_register('h009 + port, 32'd0, "HELD");
    end
    for (int address = 'h010; address <= 'h017; address++) begin
      expect_register(address, 32'd0, "counter");
    end
    for (int word = 0; word < 8; word++) begin
      expect_register('h100 + word, map_reset(), "MAP");
    end
    foreach (quota[port]) begin
      check(quota[port] == count_t'((port == 0) ? CELLS / 2 : CELLS / 8), $sformatf("quota output %0d at reset", port));
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      check(stream_map[2*stream +: 2] == 2'(stream % 4), $sformatf("map of stream %0d at reset", stream));
    end
    check(drive_in_enable == 4'hF && drive_out_enable == 4'hF && scheduler_enable, "enables at reset");
    expect_missing('h00E);
    expect_missing('h00F);
    expect_missing('h018);
    expect_missing('h0FF);
    expect_missing('h108);
    expect_missing('hFFF);
    $display("reset values checked");

    // status inputs
    free_cells = 10'd300;
    held = {10'd5, 10'd4, 10'd3, 10'd2, 10'd1};
    cut_beats = 16'hBEEF;
    expect_register('h003, 32'd300, "FREE follows free_cells");
    for (int port = 0; port < WRITE_PORTS; port++) begin
      expect_register('h009 + port, 32'(port + 1), "HELD follows held");
    end
    expect_register('h017, 32'h0000_BEEF, "CUT_BEATS follows cut_beats");

    // read-only registers ignore writes, and writes have no response
    responses.delete();
    write_register('h000, 32'h1234_5678);
    write_register('h002, 32'h0);
    write_register('h003, 32'h0);
    write_register('h009, 32'h77);
    write_register('h017, 32'h0);
    write_register('h0FF, 32'h1);
    check(responses.size() == 0, "no response to a write");
    expect_register('h000, 32'h5353_4201, "ID after write");
    expect_register('h002, (32'(BANK_PAIRS) << 16) | 32'(CELLS), "CELLS after write");
    expect_register('h009, 32'd1, "HELD after write");
    expect_register('h017, 32'h0000_BEEF, "CUT_BEATS after write");
    held = '0;

    // control and map
    write_register('h001, 32'h0000_00A5);
    expect_register('h001, 32'h0000_00A5, "CONTROL write");
    check(drive_in_enable == 4'h5 && drive_out_enable == 4'hA && !scheduler_enable, "enables follow CONTROL");
    write_register('h001, 32'hFFFF_FFFF);
    expect_register('h001, 32'h0000_01FF, "CONTROL keeps bits 8:0");
    write_register('h103, 32'h1234_5678);
    write_register('h107, 32'hFFFF_0000);
    expect_register('h103, 32'h1234_5678, "MAP3 write");
    expect_register('h107, 32'hFFFF_0000, "MAP7 write");
    expect_register('h102, map_reset(), "MAP2 untouched");
    check(stream_map[2*48 +: 2] == 2'd0 && stream_map[2*49 +: 2] == 2'd2 && stream_map[2*63 +: 2] == 2'd0, "map outputs of MAP3");
    check(stream_map[2*112 +: 2] == 2'd0 && stream_map[2*127 +: 2] == 2'd3, "map outputs of MAP7");
    $display("control and map checked");

    // quota refusal, with the quotas written so that the sum meets the cells built
    quota_refusals = 0;
    write_register('h004, 32'd63);
    quota_refusals++;
    expect_register('h004, 32'(CELLS / 2), "QUOTA_USB below 64 refused");
    write_register('h005, 32'd15);
    quota_refusals++;
    expect_register('h005, 32'(CELLS / 8), "QUOTA_DRV0 below 16 refused");
    write_register('h005, 32'(CELLS / 8 + 1));
    quota_refusals++;
    expect_register('h005, 32'(CELLS / 8), "QUOTA_DRV0 over the cells refused");
    expect_register('h013, 32'(quota_refusals), "ERR_QUOTA");
    write_register('h004, 32'd64);
    expect_register('h004, 32'd64, "QUOTA_USB at its minimum");
    write_register('h005, 32'(DRIVE_QUOTA_FULL));
    expect_register('h005, 32'(DRIVE_QUOTA_FULL), "QUOTA_DRV0 up to the cells");
    check(quota[0] == 10'd64 && quota[1] == 10'(DRIVE_QUOTA_FULL), "quota outputs follow the writes");
    write_register('h006, 32'd16);
    expect_register('h006, 32'd16, "QUOTA_DRV1 at its minimum");
    write_register('h006, 32'(CELLS / 8));

    // cells held above a quota count in the sum
    held[2] = 10'(CELLS / 8 + 36);
    write_register('h006, 32'(CELLS / 8));
    quota_refusals++;
    write_register('h005, 32'd100);
    expect_register('h005, 32'd100, "QUOTA_DRV0 lowered with drive 1 over its quota");
    write_register('h004, 32'(USB_QUOTA_FULL + 1));
    quota_refusals++;
    expect_register('h004, 32'd64, "QUOTA_USB refused, held cells of drive 1 counted");
    write_register('h004, 32'(USB_QUOTA_FULL));
    expect_register('h004, 32'(USB_QUOTA_FULL), "QUOTA_USB up to the cells with held counted");
    held[0] = 10'd200;
    write_register('h004, 32'd64);
    quota_refusals++;
    expect_register('h004, 32'(USB_QUOTA_FULL), "QUOTA_USB refused, its own held cells counted");
    held = '0;
    write_register('h008, 32'h0000_0414);
    expect_register('h008, 32'd20, "quota takes bits 9:0");
    expect_register('h013, 32'(quota_refusals), "ERR_QUOTA after refusals");
    write_register('h013, 32'd0);
    expect_register('h013, 32'd0, "ERR_QUOTA cleared");
    $display("quotas checked");

    // counters count, saturate and clear
    pulse(refused_pulse, 3);
    pulse(cut_pulse, 2);
    malformed_pulse = 1'b1;
    empty_pulse[0] = 1'b1;
    step();
    malformed_pulse = 1'b0;
    empty_pulse[0] = 1'b0;
    oversize_in_pulse = 4'b1011;
    step(2);
    oversize_in_pulse = 4'b0000;
    empty_pulse[4:1] = 4'b1111;
    step();
    empty_pulse[4:1] = 4'b0001;
    step();
    empty_pulse = '0;
    step(2);
    expect_register('h011, 32'd3, "ERR_NO_CREDIT");
    expect_register('h012, 32'd2, "ERR_MALFORMED counts a zero-byte usb_in packet");
    expect_register('h014, 32'd6, "ERR_OVERSIZE_IN counts every drive");
    expect_register('h015, 32'd5, "ERR_EMPTY counts every drive");
    expect_register('h016, 32'd2, "CUT_PACKETS");
    oversize_out_pulse = 1'b1;
    step(65540);
    oversize_out_pulse = 1'b0;
    step(2);
    expect_register('h010, 32'h0000_FFFF, "ERR_OVERSIZE_OUT saturates");
    oversize_in_pulse = 4'b1111;
    step(16390);
    oversize_in_pulse = 4'b0000;
    step(2);
    expect_register('h014, 32'h0000_FFFF, "ERR_OVERSIZE_IN saturates by steps of four");
    for (int address = 'h010; address <= 'h016; address++) begin
      write_register(address, 32'hDEAD_BEEF);
      expect_register(address, 32'd0, "counter cleared by a write");
    end
    $display("counters checked");

    // back-to-back reads answered in order with their tags
    response_ready = 1'b0;
    responses.delete();
    response_tags.delete();
    fork
      begin
        send('h000, 1'b0, 32'd0, 11);
        send('h103, 1'b0, 32'd0, 12);
        send('h0FF, 1'b0, 32'd0, 13);
      end
      begin
        step(10);
        check(response_valid && responses.size() == 0, "response held while not ready");
        response_ready = 1'b1;
      end
    join
    step(4);
    check(responses.size() == 3, $sformatf("three responses, got %0d", responses.size()));
    if (responses.size() == 3) begin
      check(response_tags[0] == 7'd11 && responses[0][63:32] == 32'h5353_4201, "first response");
      check(response_tags[1] == 7'd12 && responses[1][63:32] == 32'h1234_5678, "second response");
      check(response_tags[2] == 7'd13 && responses[2][16], "third response");
    end
    $display("response order checked");

    if (errors == 0) begin
      $display("PASS registers_tb");
    end else begin
      $fatal(1, "FAIL registers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
