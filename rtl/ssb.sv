module ssb
  import ssb_pkg::*;
(
  input  logic core_clk,
  input  logic usb_clk,
  input  logic core_rst_n,
  input  logic usb_rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic usb_in_tvalid,
  output logic usb_in_tready,
  input  logic [63:0] usb_in_tdata,
  input  logic [7:0] usb_in_tkeep,
  input  logic usb_in_tlast,
  input  logic [6:0] usb_in_tid,
  input  logic [1:0] usb_in_tuser,

  output logic usb_out_tvalid,
  input  logic usb_out_tready,
  output logic [63:0] usb_out_tdata,
  output logic [7:0] usb_out_tkeep,
  output logic usb_out_tlast,
  output logic [6:0] usb_out_tid,
  output logic [1:0] usb_out_tuser,

  input  logic drv0_in_tvalid,
  output logic drv0_in_tready,
  input  logic [63:0] drv0_in_tdata,
  input  logic [7:0] drv0_in_tkeep,
  input  logic drv0_in_tlast,
  input  logic [6:0] drv0_in_tid,

  output logic drv0_out_tvalid,
  input  logic drv0_out_tready,
  output logic [63:0] drv0_out_tdata,
  output logic [7:0] drv0_out_tkeep,
  output logic drv0_out_tlast,
  output logic [6:0] drv0_out_tid,

  input  logic drv1_in_tvalid,
  output logic drv1_in_tready,
  input  logic [63:0] drv1_in_tdata,
  input  logic [7:0] drv1_in_tkeep,
  input  logic drv1_in_tlast,
  input  logic [6:0] drv1_in_tid,

  output logic drv1_out_tvalid,
  input  logic drv1_out_tready,
  output logic [63:0] drv1_out_tdata,
  output logic [7:0] drv1_out_tkeep,
  output logic drv1_out_tlast,
  output logic [6:0] drv1_out_tid,

  input  logic drv2_in_tvalid,
  output logic drv2_in_tready,
  input  logic [63:0] drv2_in_tdata,
  input  logic [7:0] drv2_in_tkeep,
  input  logic drv2_in_tlast,
  input  logic [6:0] drv2_in_tid,

  output logic drv2_out_tvalid,
  input  logic drv2_out_tready,
  output logic [63:0] drv2_out_tdata,
  output logic [7:0] drv2_out_tkeep,
  output logic drv2_out_tlast,
  output logic [6:0] drv2_out_tid,

  input  logic drv3_in_tvalid,
  output logic drv3_in_tready,
  input  logic [63:0] drv3_in_tdata,
  input  logic [7:0] drv3_in_tkeep,
  input  logic drv3_in_tlast,
  input  logic [6:0] drv3_in_tid,

  output logic drv3_out_tvalid,
  input  logic drv3_out_tready,
  output logic [63:0] drv3_out_tdata,
  output logic [7:0] drv3_out_tkeep,
  output logic drv3_out_tlast,
  output logic [6:0] drv3_out_tid
);

  // resets and link state
  logic srst;
  logic core_stop;
  logic usb_link_down;

  // ingress and egress channels
  logic in_data_valid;
  logic in_data_ready;
  beat_t in_data;
  logic [DRIVES-1:0] in_data_void;
  logic reg_request_valid;
  logic reg_request_ready;
  logic [63:0] reg_request_data;
  stream_t reg_request_tag;
  logic reg_response_valid;
  logic reg_response_ready;
  logic [63:0] reg_response_data;
  stream_t reg_response_tag;
  logic prime_valid;
  stream_t prime_stream;
  logic [4:0] prime_credit;
  logic out_data_valid;
  logic out_data_ready;
  beat_t out_data;
  logic erdy_valid;
  logic erdy_ready;
  stream_t erdy_stream;
  logic credit_valid;
  logic credit_ready;
  drive_t credit_drive;
  logic [3:0] credit_count;
  logic credit_restore;
  logic malformed_pulse;
  logic [15:0] cut_beats;

  // write ports
  logic [WRITE_PORTS-1:0] admit_valid;
  logic [WRITE_PORTS-1:0] admit_ready;
  stream_t [WRITE_PORTS-1:0] admit_stream;
  logic [WRITE_PORTS-1:0] admit_ok;
  drive_t admit_drive;
  logic [WRITE_PORTS-1:0] alloc_request;
  logic [WRITE_PORTS-1:0] alloc_grant;
  cell_t alloc_cell;
  logic [WRITE_PORTS-1:0] write_valid;
  logic [WRITE_PORTS-1:0] write_ready;
  bank_t [WRITE_PORTS-1:0] write_bank;
  row_t [WRITE_PORTS-1:0] write_row;
  logic [WRITE_PORTS-1:0][127:0] write_data;
  logic [WRITE_PORTS-1:0] write_idle;
  logic [WRITE_PORTS-1:0] entry_write_valid;
  logic [WRITE_PORTS-1:0] entry_write_ready;
  cell_t [WRITE_PORTS-1:0] entry_write_cell;
  entry_t [WRITE_PORTS-1:0] entry_write_data;
  logic [WRITE_PORTS-1:0] append_valid;
  logic [WRITE_PORTS-1:0] append_ready;
  stream_t [WRITE_PORTS-1:0] append_stream;
  drive_t append_drive;
  cell_t [WRITE_PORTS-1:0] append_head;
  cell_t [WRITE_PORTS-1:0] append_tail;
  logic [WRITE_PORTS-1:0][4:0] append_cells;
  logic [WRITE_PORTS-1:0] refused_pulse;
  logic [WRITE_PORTS-1:0] oversize_pulse;
  logic [WRITE_PORTS-1:0] empty_pulse;

  // read ports
  logic [READ_PORTS-1:0] read_valid;
  logic [READ_PORTS-1:0] read_ready;
  bank_t [READ_PORTS-1:0] read_bank;
  row_t [READ_PORTS-1:0] read_row;
  logic [READ_PORTS-1:0] response_valid;
  logic [READ_PORTS-1:0][127:0] response_data;
  logic [READ_PORTS-1:0] remove_valid;
  logic [READ_PORTS-1:0] remove_ready;
  stream_t remove_stream;
  cell_t [READ_PORTS-1:0] remove_last;
  logic [READ_PORTS-1:0] remove_done;
  cell_t remove_next_head;
  logic [DRIVES-1:0] queue_valid;
  cell_t [DRIVES-1:0] queue_head;
  logic cut_pulse;

  // next-pointer table channels
  logic [READ_PORTS:0] chain_valid;
  logic [READ_PORTS:0] chain_ready;
  cell_t [READ_PORTS:0] chain_cell;
  logic [READ_PORTS:0] chain_response_valid;
  entry_t [READ_PORTS:0] chain_response_entry;
  logic link_valid;
  logic link_ready;
  cell_t link_cell;
  cell_t link_next;
  logic [READ_PORTS+WRITE_PORTS-1:0] release_valid;
  logic [READ_PORTS+WRITE_PORTS-1:0] release_ready;
  cell_t [READ_PORTS+WRITE_PORTS-1:0] release_cell;
  port_t [READ_PORTS+WRITE_PORTS-1:0] release_port;
  logic released_valid;
  port_t released_port;
  logic [3:0] released_channel;
  count_t free_cells;

  // scheduling
  logic [STREAMS-1:0] nonempty;
  logic burst_valid;
  logic burst_ready;
  stream_t burst_stream;
  logic [4:0] burst_credit;
  logic burst_done_valid;
  stream_t burst_done_stream;
  logic [4:0] burst_done_unused;
  logic descriptor_valid;
  logic descriptor_ready;
  stream_t descriptor_stream;
  logic descriptor_response_valid;
  cell_t descriptor_head;
  logic [7:0] descriptor_packets;

  // configuration
  count_t [WRITE_PORTS-1:0] quota;
  count_t [WRITE_PORTS-1:0] held;
  count_t [DRIVES-1:0] out_committed;
  logic [DRIVES-1:0][4:0] in_packet_rest;
  logic [2*STREAMS-1:0] stream_map;
  logic [DRIVES-1:0] drive_in_enable;
  logic [DRIVES-1:0] drive_out_enable;
  logic scheduler_enable;

  // drive pins as arrays
  logic [DRIVES-1:0] drive_in_tvalid;
  logic [DRIVES-1:0] drive_in_tready;
  logic [DRIVES-1:0][63:0] drive_in_tdata;
  logic [DRIVES-1:0][7:0] drive_in_tkeep;
  logic [DRIVES-1:0] drive_in_tlast;
  logic [DRIVES-1:0][6:0] drive_in_tid;
  logic [DRIVES-1:0] drive_out_tvalid;
  logic [DRIVES-1:0] drive_out_tready;
  logic [DRIVES-1:0][63:0] drive_out_tdata;
  logic [DRIVES-1:0][7:0] drive_out_tkeep;
  logic [DRIVES-1:0] drive_out_tlast;
  logic [DRIVES-1:0][6:0] drive_out_tid;

  // chains are stitched by the flow
  assign scan_out = '0;

  usb_adapter u_usb_adapter (
    .core_clk(core_clk),
    .usb_clk(usb_clk),
    .core_rst_n(core_rst_n),
    .usb_rst_n(usb_rst_n),
    .scan_en(scan_en),
    .usb_in_tvalid(usb_in_tvalid),
    .usb_in_tready(usb_in_tready),
    .usb_in_tdata(usb_in_tdata),
    .usb_in_tkeep(usb_in_tkeep),
    .usb_in_tlast(usb_in_tlast),
    .usb_in_tid(usb_in_tid),
    .usb_in_tuser(usb_in_tuser),
    .usb_out_tvalid(usb_out_tvalid),
    .usb_out_tready(usb_out_tready),
    .usb_out_tdata(usb_out_tdata),
    .usb_out_tkeep(usb_out_tkeep),
    .usb_out_tlast(usb_out_tlast),
    .usb_out_tid(usb_out_tid),
    .usb_out_tuser(usb_out_tuser),
    .core_srst(srst),
    .core_stop(core_stop),
    .usb_link_down(usb_link_down),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data(in_data),
    .in_data_void(in_data_void),
    .reg_request_valid(reg_request_valid),
    .reg_request_ready(reg_request_ready),
    .reg_request_data(reg_request_data),
    .reg_request_tag(reg_request_tag),
    .prime_valid(prime_valid),
    .prime_stream(prime_stream),
    .prime_credit(prime_credit),
    .malformed_pulse(malformed_pulse),
    .cut_beats(cut_beats),
    .out_data_valid(out_data_valid),
    .out_data_ready(out_data_ready),
    .out_data(out_data),
    .reg_response_valid(reg_response_valid),
    .reg_response_ready(reg_response_ready),
    .reg_response_data(reg_response_data),
    .reg_response_tag(reg_response_tag),
    .erdy_valid(erdy_valid),
    .erdy_ready(erdy_ready),
    .erdy_stream(erdy_stream),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_drive(credit_drive),
    .credit_count(credit_count),
    .credit_restore(credit_restore)
  );

  cell_writer #(
    .PORT(3'd0)
  ) u_usb_writer (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .link_down(usb_link_down),
    .beat_valid(in_data_valid),
    .beat_ready(in_data_ready),
    .beat(in_data),
    .admit_valid(admit_valid[0]),
    .admit_ready(admit_ready[0]),
    .admit_stream(admit_stream[0]),
    .admit_ok(admit_ok[0]),
    .admit_drive(admit_drive),
    .alloc_request(alloc_request[0]),
    .alloc_grant(alloc_grant[0]),
    .alloc_cell(alloc_cell),
    .write_valid(write_valid[0]),
    .write_ready(write_ready[0]),
    .write_bank(write_bank[0]),
    .write_row(write_row[0]),
    .write_data(write_data[0]),
    .write_idle(write_idle[0]),
    .entry_write_valid(entry_write_valid[0]),
    .entry_write_ready(entry_write_ready[0]),
    .entry_write_cell(entry_write_cell[0]),
    .entry_write_data(entry_write_data[0]),
    .append_valid(append_valid[0]),
    .append_ready(append_ready[0]),
    .append_stream(append_stream[0]),
    .append_drive(append_drive),
    .append_head(append_head[0]),
    .append_tail(append_tail[0]),
    .append_cells(append_cells[0]),
    .release_valid(release_valid[READ_PORTS]),
    .release_ready(release_ready[READ_PORTS]),
    .release_cell(release_cell[READ_PORTS]),
    .release_port(release_port[READ_PORTS]),
    .refused_pulse(refused_pulse[0]),
    .oversize_pulse(oversize_pulse[0]),
    .empty_pulse(empty_pulse[0])
  );

  for (genvar drive = 0; drive < DRIVES; drive++) begin : drive_ports
    drive_port #(
      .DRIVE(drive_t'(drive))
    ) u_drive_port (
      .core_clk(core_clk),
      .srst(srst),
      .scan_en(scan_en),
      .core_stop(core_stop),
      .in_enable(drive_in_enable[drive]),
      .out_enable(drive_out_enable[drive]),
      .in_tvalid(drive_in_tvalid[drive]),
      .in_tready(drive_in_tready[drive]),
      .in_tdata(drive_in_tdata[drive]),
      .in_tkeep(drive_in_tkeep[drive]),
      .in_tlast(drive_in_tlast[drive]),
      .in_tid(drive_in_tid[drive]),
      .out_tvalid(drive_out_tvalid[drive]),
      .out_tready(drive_out_tready[drive]),
      .out_tdata(drive_out_tdata[drive]),
      .out_tkeep(drive_out_tkeep[drive]),
      .out_tlast(drive_out_tlast[drive]),
      .out_tid(drive_out_tid[drive]),
      .admit_valid(admit_valid[drive+1]),
      .admit_ready(admit_ready[drive+1]),
      .admit_stream(admit_stream[drive+1]),
      .admit_ok(admit_ok[drive+1]),
      .alloc_request(alloc_request[drive+1]),
      .alloc_grant(alloc_grant[drive+1]),
      .alloc_cell(alloc_cell),
      .write_valid(write_valid[drive+1]),
      .write_ready(write_ready[drive+1]),
      .write_bank(write_bank[drive+1]),
      .write_row(write_row[drive+1]),
      .write_data(write_data[drive+1]),
      .write_idle(write_idle[drive+1]),
      .entry_write_valid(entry_write_valid[drive+1]),
      .entry_write_ready(entry_write_ready[drive+1]),
      .entry_write_cell(entry_write_cell[drive+1]),
      .entry_write_data(entry_write_data[drive+1]),
      .append_valid(append_valid[drive+1]),
      .append_ready(append_ready[drive+1]),
      .append_stream(append_stream[drive+1]),
      .append_head(append_head[drive+1]),
      .append_tail(append_tail[drive+1]),
      .append_cells(append_cells[drive+1]),
      .drop_release_valid(release_valid[READ_PORTS+drive+1]),
      .drop_release_ready(release_ready[READ_PORTS+drive+1]),
      .drop_release_cell(release_cell[READ_PORTS+drive+1]),
      .drop_release_port(release_port[READ_PORTS+drive+1]),
      .queue_valid(queue_valid[drive]),
      .queue_head(queue_head[drive]),
      .remove_valid(remove_valid[drive+1]),
      .remove_ready(remove_ready[drive+1]),
      .remove_last(remove_last[drive+1]),
      .remove_done(remove_done[drive+1]),
      .read_valid(read_valid[drive+1]),
      .read_ready(read_ready[drive+1]),
      .read_bank(read_bank[drive+1]),
      .read_row(read_row[drive+1]),
      .response_valid(response_valid[drive+1]),
      .response_data(response_data[drive+1]),
      .chain_valid(chain_valid[drive+1]),
      .chain_ready(chain_ready[drive+1]),
      .chain_cell(chain_cell[drive+1]),
      .chain_response_valid(chain_response_valid[drive+1]),
      .chain_response_entry(chain_response_entry[drive+1]),
      .release_valid(release_valid[drive+1]),
      .release_ready(release_ready[drive+1]),
      .release_cell(release_cell[drive+1]),
      .release_port(release_port[drive+1]),
      .oversize_pulse(oversize_pulse[drive+1]),
      .empty_pulse(empty_pulse[drive+1])
    );

    assign refused_pulse[drive+1] = 1'b0;
  end

  // drive pins
  assign drive_in_tvalid = {drv3_in_tvalid, drv2_in_tvalid, drv1_in_tvalid, drv0_in_tvalid};
  assign drive_in_tdata = {drv3_in_tdata, drv2_in_tdata, drv1_in_tdata, drv0_in_tdata};
  assign drive_in_tkeep = {drv3_in_tkeep, drv2_in_tkeep, drv1_in_tkeep, drv0_in_tkeep};
  assign drive_in_tlast = {drv3_in_tlast, drv2_in_tlast, drv1_in_tlast, drv0_in_tlast};
  assign drive_in_tid = {drv3_in_tid, drv2_in_tid, drv1_in_tid, drv0_in_tid};
  assign {drv3_in_tready, drv2_in_tready, drv1_in_tready, drv0_in_tready} = drive_in_tready;
  assign {drv3_out_tvalid, drv2_out_tvalid, drv1_out_tvalid, drv0_out_tvalid} = drive_out_tvalid;
  assign {drv3_out_tdata, drv2_out_tdata, drv1_out_tdata, drv0_out_tdata} = drive_out_tdata;
  assign {drv3_out_tkeep, drv2_out_tkeep, drv1_out_tkeep, drv0_out_tkeep} = drive_out_tkeep;
  assign {drv3_out_tlast, drv2_out_tlast, drv1_out_tlast, drv0_out_tlast} = drive_out_tlast;
  assign {drv3_out_tid, drv2_out_tid, drv1_out_tid, drv0_out_tid} = drive_out_tid;
  assign drive_out_tready = {drv3_out_tready, drv2_out_tready, drv1_out_tready, drv0_out_tready};

  // packet buffer
  logic [WRITE_PORTS-1:0][BANK_PAIRS-1:0] queued_request;
  row_t [WRITE_PORTS-1:0] queued_row;
  logic [WRITE_PORTS-1:0][127:0] queued_data;
  logic [WRITE_PORTS-1:0] queued_grant;
  logic [BANK_PAIRS-1:0][READ_PORTS-1:0] bank_response_port;
  logic [BANK_PAIRS-1:0][127:0] bank_response_data;

  write_xbar u_write_xbar (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_idle(write_idle),
    .queued_request(queued_request),
    .queued_row(queued_row),
    .queued_data(queued_data),
    .queued_grant(queued_grant)
  );

  buffer u_buffer (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_bank(read_bank),
    .read_row(read_row),
    .queued_request(queued_request),
    .queued_row(queued_row),
    .queued_data(queued_data),
    .queued_grant(queued_grant),
    .bank_response_port(bank_response_port),
    .bank_response_data(bank_response_data)
  );

  read_xbar u_read_xbar (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .response_valid(response_valid),
    .response_data(response_data),
    .bank_response_port(bank_response_port),
    .bank_response_data(bank_response_data)
  );

  allocator u_allocator (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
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
    .scan_en(scan_en),
    .usb_link_down(usb_link_down),
    .admit_valid(admit_valid),
    .admit_ready(admit_ready),
    .admit_stream(admit_stream),
    .admit_ok(admit_ok),
    .admit_drive(admit_drive),
    .admit_void(in_data_void),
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
    .chain_valid(chain_valid[READ_PORTS]),
    .chain_ready(chain_ready[READ_PORTS]),
    .chain_cell(chain_cell[READ_PORTS]),
    .chain_response_valid(chain_response_valid[READ_PORTS]),
    .chain_response_entry(chain_response_entry[READ_PORTS]),
    .nonempty(nonempty),
    .quota(quota),
    .stream_map(stream_map),
    .held(held),
    .out_committed(out_committed),
    .in_packet_rest(in_packet_rest),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_drive(credit_drive),
    .credit_count(credit_count),
    .credit_restore(credit_restore)
  );

  scheduler u_scheduler (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .usb_link_down(usb_link_down),
    .enable(scheduler_enable),
    .nonempty(nonempty),
    .prime_valid(prime_valid),
    .prime_stream(prime_stream),
    .prime_credit(prime_credit),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_stream(burst_stream),
    .burst_credit(burst_credit),
    .burst_done_valid(burst_done_valid),
    .burst_done_stream(burst_done_stream),
    .burst_done_unused(burst_done_unused),
    .erdy_valid(erdy_valid),
    .erdy_ready(erdy_ready),
    .erdy_stream(erdy_stream)
  );

  burst_packer u_burst_packer (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .usb_link_down(usb_link_down),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_stream(burst_stream),
    .burst_credit(burst_credit),
    .burst_done_valid(burst_done_valid),
    .burst_done_stream(burst_done_stream),
    .burst_done_unused(burst_done_unused),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_stream(descriptor_stream),
    .descriptor_response_valid(descriptor_response_valid),
    .descriptor_head(descriptor_head),
    .descriptor_packets(descriptor_packets),
    .remove_valid(remove_valid[0]),
    .remove_ready(remove_ready[0]),
    .remove_stream(remove_stream),
    .remove_last(remove_last[0]),
    .remove_done(remove_done[0]),
    .remove_next_head(remove_next_head),
    .read_valid(read_valid[0]),
    .read_ready(read_ready[0]),
    .read_bank(read_bank[0]),
    .read_row(read_row[0]),
    .response_valid(response_valid[0]),
    .response_data(response_data[0]),
    .chain_valid(chain_valid[0]),
    .chain_ready(chain_ready[0]),
    .chain_cell(chain_cell[0]),
    .chain_response_valid(chain_response_valid[0]),
    .chain_response_entry(chain_response_entry[0]),
    .release_valid(release_valid[0]),
    .release_ready(release_ready[0]),
    .release_cell(release_cell[0]),
    .release_port(release_port[0]),
    .out_data_valid(out_data_valid),
    .out_data_ready(out_data_ready),
    .out_data(out_data),
    .cut_pulse(cut_pulse)
  );

  registers u_registers (
    .core_clk(core_clk),
    .srst(srst),
    .scan_en(scan_en),
    .request_valid(reg_request_valid),
    .request_ready(reg_request_ready),
    .request_data(reg_request_data),
    .request_tag(reg_request_tag),
    .response_valid(reg_response_valid),
    .response_ready(reg_response_ready),
    .response_data(reg_response_data),
    .response_tag(reg_response_tag),
    .quota(quota),
    .stream_map(stream_map),
    .drive_in_enable(drive_in_enable),
    .drive_out_enable(drive_out_enable),
    .scheduler_enable(scheduler_enable),
    .held(held),
    .out_committed(out_committed),
    .in_packet_rest(in_packet_rest),
    .free_cells(free_cells),
    .oversize_out_pulse(oversize_pulse[0]),
    .refused_pulse(refused_pulse[0]),
    .malformed_pulse(malformed_pulse),
    .oversize_in_pulse(oversize_pulse[WRITE_PORTS-1:1]),
    .empty_pulse(empty_pulse),
    .cut_pulse(cut_pulse),
    .cut_beats(cut_beats)
  );

endmodule
