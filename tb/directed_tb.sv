`timescale 1ps/1ps

// Directed tests of iris_tsnt whose stimulus the case bench cannot give
module directed_tb;

  localparam int HIGH_PS = 444;
  localparam int LOW_PS = 445;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_FRAMES = 256;
  localparam int WAIT_LIMIT = 400;
  localparam int MAX_REPORTS = 40;

  localparam int POWER_ON_CYCLES = 100;
  localparam int HALF_RESET_EDGES = 16;
  localparam int POWER_UP_RESET = 64;
  localparam int POWER_UP_AFTER = 40;
  localparam int POWER_UP_CLEAR = POWER_UP_RESET + 5;

  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SEQ_CTRL = 16'h0020;
  localparam logic [15:0] SEQ_STATUS = 16'h0024;
  localparam logic [15:0] SEQ_COND_0 = 16'h0040;
  localparam logic [15:0] SEQ_COND_1 = 16'h0044;
  localparam logic [15:0] SEQ_COND_2 = 16'h0048;
  localparam logic [15:0] ADMIN_BASE_3 = 16'h1308;
  localparam logic [15:0] TABLE_3 = 16'h2000 + 16'h0800 * 3 + 16'd8 * 77;

  localparam logic [31:0] ID_VALUE = 32'h15E7_0001;
  localparam logic [1:0] OKAY = 2'b00;

  // Clocks, resets and pins

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        rst_half_n;
  logic        rst_qtr_n;
  logic        half_phase;
  logic        qtr_phase;
  logic [63:0] tod_ns = 64'd1_000_000_000;

  logic        rx0_valid = 1'b0;
  logic [31:0] rx0_data = '0;
  logic [3:0]  rx0_be = '0;
  logic        rx0_sop = 1'b0;
  logic        rx0_eop = 1'b0;
  logic [63:0] rx0_ts = '0;
  logic        tx0_valid;
  logic        tx0_eop;
  logic        tx0_trig;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        cap_trigger;
  logic        cap_event_valid;
  logic [1:0]  cap_event_port;
  logic [7:0]  cap_event_verdict;
  logic [1:0]  cap_event_level;

  iris_tsnt dut (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .rst_core_n        (rst_core_n),
    .rst_half_n        (rst_half_n),
    .rst_qtr_n         (rst_qtr_n),
    .half_phase        (half_phase),
    .qtr_phase         (qtr_phase),
    .tod_ns            (tod_ns),
    .rx0_valid         (rx0_valid),
    .rx0_data          (rx0_data),
    .rx0_be            (rx0_be),
    .rx0_sop           (rx0_sop),
    .rx0_eop           (rx0_eop),
    .rx0_err           (1'b0),
    .rx0_ts            (rx0_ts),
    .rx1_valid         (1'b0),
    .rx1_data          (32'd0),
    .rx1_be            (4'd0),
    .rx1_sop           (1'b0),
    .rx1_eop           (1'b0),
    .rx1_err           (1'b0),
    .rx1_ts            (64'd0),
    .rx2_valid         (1'b0),
    .rx2_data          (32'd0),
    .rx2_be            (4'd0),
    .rx2_sop           (1'b0),
    .rx2_eop           (1'b0),
    .rx2_err           (1'b0),
    .rx2_ts            (64'd0),
    .rx3_valid         (1'b0),
    .rx3_data          (32'd0),
    .rx3_be            (4'd0),
    .rx3_sop           (1'b0),
    .rx3_eop           (1'b0),
    .rx3_err           (1'b0),
    .rx3_ts            (64'd0),
    .tx0_valid         (tx0_valid),
    .tx0_data          (),
    .tx0_be            (),
    .tx0_sop           (),
    .tx0_eop           (tx0_eop),
    .tx0_err           (),
    .tx0_ts            (),
    .tx0_verdict       (),
    .tx0_trig          (tx0_trig),
    .tx1_valid         (),
    .tx1_data          (),
    .tx1_be            (),
    .tx1_sop           (),
    .tx1_eop           (),
    .tx1_err           (),
    .tx1_ts            (),
    .tx1_verdict       (),
    .tx1_trig          (),
    .tx2_valid         (),
    .tx2_data          (),
    .tx2_be            (),
    .tx2_sop           (),
    .tx2_eop           (),
    .tx2_err           (),
    .tx2_ts            (),
    .tx2_verdict       (),
    .tx2_trig          (),
    .tx3_valid         (),
    .tx3_data          (),
    .tx3_be            (),
    .tx3_sop           (),
    .tx3_eop           (),
    .tx3_err           (),
    .tx3_ts            (),
    .tx3_verdict       (),
    .tx3_trig          (),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .cap_trigger       (cap_trigger),
    .cap_event_valid   (cap_event_valid),
    .cap_event_port    (cap_event_port),
    .cap_event_verdict (cap_event_verdict),
    .cap_event_level   (cap_event_level),
    .cap_rearm         (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'd0),
    .scan_out          ()
  );

  always begin
    #(LOW_PS) clk_core = 1'b1;
    #(HIGH_PS) clk_core = 1'b0;
  end

  // Bookkeeping

  string test_name;
  int errors = 0;
  int reports = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      reports++;
    end
  endtask

  // Cycle stepping
  // Inputs change and outputs are sampled at the falling edge. half_before
  // and qtr_before say that the rising edge that began the cycle was a
  // divided edge, half_phase and qtr_phase that the next one will be.

  event sampled;
  bit half_before = 1'b0;
  bit qtr_before = 1'b0;
  bit half_seen = 1'b0;
  bit qtr_seen = 1'b0;

  // rx words of port 0, by the cycle whose rising edge samples them
  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [3:0]  be;
    logic [31:0] data;
    logic [63:0] ts;
  } rx_word_t;

  rx_word_t rx_plan [WATCHDOG_CYCLES + 2];

  // Seen at the pins
  int tx_frames = 0;
  logic tx_trig_seen [MAX_FRAMES];
  int cap_events = 0;
  int cap_edge [MAX_FRAMES];
  logic [1:0] cap_level [MAX_FRAMES];
  bit cap_fired [MAX_FRAMES];
  bit write_taken = 1'b0;
  bit read_taken = 1'b0;
  bit checking = 1'b0;

  task automatic observe();
    if (tx0_valid === 1'b1 && tx0_eop === 1'b1 && tx_frames < MAX_FRAMES) begin
      tx_trig_seen[tx_frames] = tx0_trig;
      tx_frames++;
    end
    if (qtr_before && cap_event_valid === 1'b1 && cap_events < MAX_FRAMES) begin
      if (cap_event_port !== 2'd0) begin
        fail($sformatf("cap event of port %0d, only port 0 has traffic", cap_event_port));
      end
      cap_edge[cap_events] = cycle;
      cap_level[cap_events] = cap_event_level;
      cap_fired[cap_events] = cap_trigger === 1'b1;
      cap_events++;
    end
    if (checking && qtr_before && (cap_trigger !== 1'b0 && cap_trigger !== 1'b1
        || cap_event_valid !== 1'b0 && cap_event_valid !== 1'b1)) begin
      fail($sformatf("cap_trigger %b cap_event_valid %b", cap_trigger, cap_event_valid));
    end
    if (qtr_before && cap_trigger === 1'b1 && cap_event_valid !== 1'b1) begin
      fail("cap_trigger without cap_event_valid");
    end
    if (checking && half_before) begin
      if (s_axi_bvalid !== 1'b0 && !write_taken) begin
        fail($sformatf("s_axi_bvalid is %b with no write transfer made", s_axi_bvalid));
      end
      if (s_axi_rvalid !== 1'b0 && !read_taken) begin
        fail($sformatf("s_axi_rvalid is %b with no read transfer made", s_axi_rvalid));
      end
    end
  endtask

  task automatic drive_rx();
    rx_word_t word;
    word = rx_plan[cycle + 1];
    if (word.valid === 1'b1) begin
      rx0_valid = 1'b1;
      rx0_sop = word.sop;
      rx0_eop = word.eop;
      rx0_be = word.be;
      rx0_data = word.data;
      rx0_ts = word.ts;
    end else begin
      rx0_valid = 1'b0;
      rx0_sop = 1'b0;
      rx0_eop = 1'b0;
      rx0_be = '0;
      rx0_data = '0;
      rx0_ts = '0;
    end
  endtask

  initial begin : ticker
    forever begin
      @(posedge clk_core);
      half_before = half_seen;
      qtr_before = qtr_seen;
      cycle++;
      #(HIGH_PS);
      half_seen = half_phase === 1'b1;
      qtr_seen = qtr_phase === 1'b1;
      tod_ns = 64'd1_000_000_000 + cycle * 64'd889 / 64'd1000;
      observe();
      drive_rx();
      -> sampled;
    end
  end

  task automatic step();
    @(sampled);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // The first cycle after a clk_half edge, where a clk_half master drives
  task automatic to_half_start();
    do step(); while (!half_before);
  endtask

  // The last cycle before a clk_half edge, where the slave's outputs for it are seen
  task automatic to_half_end();
    do step(); while (half_phase !== 1'b1);
  endtask

  task automatic to_qtr_start();
    do step(); while (!qtr_before);
  endtask

  // Frames

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB8_8320 : result >> 1;
    end
    return result;
  endfunction

  localparam logic [47:0] FRAME_DA = 48'h01_00_5E_00_D1_02;

  function automatic logic [7:0] key_byte(input int index);
    logic [63:0] key;
    key = {16'd0, FRAME_DA};
    return key[8 * index +: 8];
  endfunction

  function automatic logic [7:0] hash_h1();
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result ^= key_byte(i);
    end
    return result;
  endfunction

  function automatic logic [7:0] hash_h2();
    logic [7:0] result;
    logic [15:0] doubled;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      doubled = {key_byte(i), key_byte(i)} << i;
      result ^= doubled[15:8];
    end
    return result;
  endfunction

  int frames_sent = 0;

  // An untagged express frame of 64 bytes on port 0, first word sampled at
  // edge `first`; returns the edge of its last word
  task automatic send_frame(input int first, output int last);
    logic [7:0] bytes [65];
    logic [31:0] crc;
    int count;
    rx_word_t word;
    bytes[0] = 8'hD5;
    for (int i = 0; i < 6; i++) begin
      bytes[1 + i] = FRAME_DA[8 * i +: 8];
    end
    for (int i = 7; i < 61; i++) begin
      bytes[i] = 8'(i * 37 + frames_sent);
    end
    bytes[13] = 8'h88;
    bytes[14] = 8'hF7;
    crc = 32'hFFFF_FFFF;
    for (int i = 1; i < 61; i++) begin
      crc = crc_update(crc, bytes[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) begin
      bytes[61 + i] = crc[8 * i +: 8];
    end
    count = 0;
    for (int number = 0; number < 17; number++) begin
      logic [31:0] data;
      logic [3:0] be;
      data = '0;
      be = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (count < 65) begin
          data = data | (32'(bytes[count]) << (8 * lane));
          be = be | (4'd1 << lane);
          count++;
        end
      end
      word = '0;
      word.valid = 1'b1;
      word.sop = number == 0;
      word.eop = number == 16;
      word.be = be;
      word.data = data;
      word.ts = 64'd1_000_000_000 + first * 64'd889 / 64'd1000 - 64'd24;
      rx_plan[first + number] = word;
    end
    last = first + 16;
    frames_sent++;
  endtask

  // AXI4-Lite master on clk_half
  // A transfer takes place at the clk_half edge at which VALID and READY are
  // both high. The edges of the last write's handshake and response are kept.

  int write_edge;
  int response_edge;

  task automatic wait_limit(input int since, input string what);
    if (cycle - since > WAIT_LIMIT) begin
      fail($sformatf("%s: no handshake within %0d cycles", what, WAIT_LIMIT));
      $display("DIRECTED FAIL");
      $finish;
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           output logic [1:0] resp);
    bit address_done;
    bit data_done;
    bit response_done;
    bit response_seen;
    int start;
    to_half_start();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response_seen = 1'b0;
    start = cycle;
    while (!response_done) begin
      to_half_end();
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_done && data_done && !write_taken) begin
        write_taken = 1'b1;
        write_edge = cycle + 1;
      end
      response_done = s_axi_bready && s_axi_bvalid === 1'b1;
      resp = s_axi_bresp;
      step();
      if (s_axi_bvalid === 1'b1 && !response_seen) begin
        response_seen = 1'b1;
        response_edge = cycle;
      end
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      s_axi_bready = address_done && data_done && !response_done;
      wait_limit(start, $sformatf("write %04h", addr));
    end
    write_taken = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [1:0] resp,
                          output logic [31:0] data);
    bit address_done;
    bit response_done;
    int start;
    to_half_start();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    response_done = 1'b0;
    start = cycle;
    while (!response_done) begin
      to_half_end();
      address_done |= s_axi_arvalid && s_axi_arready === 1'b1;
      read_taken |= address_done;
      response_done = s_axi_rready && s_axi_rvalid === 1'b1;
      resp = s_axi_rresp;
      data = s_axi_rdata;
      step();
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      s_axi_rready = address_done && !response_done;
      wait_limit(start, $sformatf("read %04h", addr));
    end
    read_taken = 1'b0;
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("write %04h: response %b, expected OKAY", addr, resp));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input string what);
    logic [1:0] resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp !== OKAY || data !== expected) begin
      fail($sformatf("%s: read %04h gave response %b data %08h, expected OKAY %08h",
                     what, addr, resp, data, expected));
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, resp, data);
    if (resp !== OKAY) begin
      fail($sformatf("read %04h: response %b, expected OKAY", addr, resp));
    end
  endtask

  // Resets

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    steps(POWER_ON_CYCLES);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    steps(60);
    read_expect(STATUS, 32'h0000_00F7, "after power-on");
    checking = 1'b1;
  endtask

  // Both stream table entries that the test frames hash to are written
  // invalid, so that every frame misses on a known entry.
  task automatic clear_lookup();
    for (int port = 0; port < 4; port++) begin
      write_okay(16'h2000 + 16'(port) * 16'h0800 + 16'(hash_h1()) * 16'd8, 32'd0);
      write_okay(16'h2004 + 16'(port) * 16'h0800 + 16'(hash_h1()) * 16'd8, 32'd0);
      write_okay(16'h2000 + 16'(port) * 16'h0800 + 16'(hash_h2()) * 16'd8, 32'd0);
      write_okay(16'h2004 + 16'(port) * 16'h0800 + 16'(hash_h2()) * 16'd8, 32'd0);
    end
  endtask

  // A transfer withdrawn at a clk_half reset
  // The master raises VALID after an edge at which the slave is idle. The
  // slave raises READY after the next edge (E0). Before the edge after that
  // (E1) the reset pin falls and the master, reset with it, drops VALID, so
  // at E1 READY is high with VALID low and no transfer is made. `late` puts
  // the fall in the second clk_core cycle between E0 and E1.
  task automatic withdraw(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          input bit late, input string what);
    bit ready;
    to_half_start();
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end

    to_half_end();
    ready = write ? s_axi_awready === 1'b1 || s_axi_wready === 1'b1 : s_axi_arready === 1'b1;
    if (ready) begin
      fail($sformatf("%s: READY already high at E0", what));
    end

    step();
    if (late) begin
      step();
    end
    rst_half_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (half_phase !== 1'b1) begin
      to_half_end();
    end
    ready = write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1;
    if (!ready) begin
      fail($sformatf("%s: READY not high at E1, so the withdrawal was not tried", what));
    end

    repeat (HALF_RESET_EDGES) begin
      to_half_end();
    end
    step();
    rst_half_n = 1'b1;
    steps(40);
  endtask

  task automatic withdrawn_accesses();
    for (int late = 0; late < 2; late++) begin
      string when;
      when = late ? "late" : "early";

      // Partition register
      write_okay(ADMIN_BASE_3, 32'h5A5A_0303 + 32'(late));
      read_expect(ADMIN_BASE_3, 32'h5A5A_0303 + 32'(late), "before the withdrawn write");
      withdraw(1'b1, ADMIN_BASE_3, 32'hA000_0003, late[0], {"partition write, ", when});
      read_expect(ADMIN_BASE_3, 32'h5A5A_0303 + 32'(late),
                  {"partition register after a withdrawn write, ", when});

      // Highest word of a stream table entry, with another lower word staged
      write_okay(TABLE_3, 32'h0C0C_0770 + 32'(late));
      write_okay(TABLE_3 + 16'd4, 32'h0000_0660);
      read_expect(TABLE_3, 32'h0C0C_0770 + 32'(late), "table entry before the withdrawn write");
      write_okay(TABLE_3, 32'h0BAD_0BAD);
      withdraw(1'b1, TABLE_3 + 16'd4, 32'hA000_0003, late[0], {"table write, ", when});
      read_expect(TABLE_3, 32'h0C0C_0770 + 32'(late),
                  {"table entry word 0 after a withdrawn write, ", when});
      read_expect(TABLE_3 + 16'd4, 32'h0000_0660,
                  {"table entry word 1 after a withdrawn write, ", when});

      // Reads: ID, a partition register and a table word
      withdraw(1'b0, 16'h0000, 32'd0, late[0], {"ID read, ", when});
      read_expect(16'h0000, ID_VALUE, {"ID after a withdrawn read, ", when});
      withdraw(1'b0, ADMIN_BASE_3, 32'd0, late[0], {"partition read, ", when});
      read_expect(ADMIN_BASE_3, 32'h5A5A_0303 + 32'(late),
                  {"partition register after a withdrawn read, ", when});
      withdraw(1'b0, TABLE_3 + 16'd4, 32'd0, late[0], {"table read, ", when});
      read_expect(TABLE_3 + 16'd4, 32'h0000_0660, {"table word after a withdrawn read, ", when});

      // The slave takes a write and a read again
      write_okay(SEQ_COND_2, 32'h0033_0F02 + 32'(late));
      read_expect(SEQ_COND_2, 32'h0033_0F02 + 32'(late), {"top register after the reset, ", when});
      read_expect(STATUS, 32'h0000_00F7, {"status after the reset, ", when});
    end
  endtask

  // SEQ_CTRL written across one event
  // Level 0 matches every port-0 event and level 1 none. Armed with last
  // level 0, the first frame fires, which leaves the sequencer armed with
  // +rearm=1 and disarmed with +rearm=0. The swept frame is then sent and
  // SEQ_CTRL is written with last level 1 and the same rearm bit, the write
  // raised at a swept cycle. The frame's event is judged either before the
  // write (it fires, or is ignored while disarmed, then the arm) or after it
  // (it moves to level 1, armed), and after the write's response only the
  // second is allowed. The later frame follows the response and must see
  // last level 1, so it never fires.

  localparam int SWEEP_FIRST = 24;
  localparam int SWEEP_LAST = 54;

  bit sweep_rearm = 1'b1;

  task automatic arm_sweep();
    int before_count;
    int on_count;
    int arm_count;
    int after_count;
    before_count = 0;
    on_count = 0;
    arm_count = 0;
    after_count = 0;
    write_okay(SEQ_COND_0, 32'h0000_0001);
    write_okay(SEQ_COND_1, 32'h0000_0000);

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += 2) begin
      int last;
      int first_frame;
      int swept_frame;
      int later_frame;
      int start;
      int judged;
      int arm_edge;
      logic [31:0] status_first;
      logic [31:0] status_swept;
      logic [31:0] status_later;
      bit fired;
      bit advanced;
      string where;
      string outcome;

      // Armed at level 0 with last level 0, the first frame fires
      write_okay(SEQ_CTRL, sweep_rearm ? 32'h3 : 32'h1);
      first_frame = frames_sent;
      send_frame(cycle + 2, last);
      wait_events(first_frame + 1);
      steps(8);
      read_value(SEQ_STATUS, status_first);

      // Swept frame against the write of last level 1
      to_qtr_start();
      start = cycle;
      swept_frame = frames_sent;
      send_frame(start + 4, last);
      steps(offset);
      write_okay(SEQ_CTRL, sweep_rearm ? 32'h7 : 32'h5);
      wait_events(swept_frame + 1);
      steps(8);
      read_value(SEQ_STATUS, status_swept);

      // Later frame, after the response
      later_frame = frames_sent;
      send_frame(cycle + 2, last);
      wait_events(later_frame + 1);
      steps(8);
      read_value(SEQ_STATUS, status_later);
      wait_frames(later_frame + 1, last);

      // Where the swept frame was judged against the write
      judged = cap_edge[swept_frame];
      arm_edge = response_edge + 2;
      while (!qtr_edge(arm_edge)) begin
        arm_edge += 2;
      end
      where = $sformatf("offset %0d: event judged at edge %0d, write taken at %0d, response at %0d",
                        offset, judged, write_edge, response_edge);
      if (judged < write_edge) begin
        before_count++;
      end else if (judged <= response_edge) begin
        on_count++;
      end else if (judged == arm_edge) begin
        arm_count++;
      end else begin
        after_count++;
      end

      // First frame fired
      if (!cap_fired[first_frame] || tx_trig_seen[first_frame] !== 1'b1
          || status_first[2:0] !== {sweep_rearm, 2'b00}) begin
        fail($sformatf("%s: the first frame did not fire (cap_trigger %b, mark %b, SEQ_STATUS %08h)",
                       where, cap_fired[first_frame], tx_trig_seen[first_frame], status_first));
      end

      // Swept frame: either outcome, and only the second after the response
      if (sweep_rearm) begin
        fired = cap_fired[swept_frame] && tx_trig_seen[swept_frame] === 1'b1
            && status_swept[15:8] == 8'(status_first[15:8] + 8'd1) && status_swept[2:0] == 3'b100;
      end else begin
        fired = !cap_fired[swept_frame] && tx_trig_seen[swept_frame] === 1'b0
            && status_swept[15:8] == status_first[15:8] && status_swept[2:0] == 3'b100;
      end
      advanced = !cap_fired[swept_frame] && tx_trig_seen[swept_frame] === 1'b0
          && status_swept[15:8] == status_first[15:8] && status_swept[2:0] == 3'b101;
      if (cap_level[swept_frame] !== 2'd0) begin
        fail($sformatf("%s: the swept frame found level %0d, expected 0", where, cap_level[swept_frame]));
      end
      if (!fired && !advanced) begin
        fail($sformatf("%s: the swept frame neither %s nor advanced (cap_trigger %b, mark %b, fire count %0d to %0d, SEQ_STATUS level %0d armed %b)",
                       where, sweep_rearm ? "fired" : "was ignored", cap_fired[swept_frame],
                       tx_trig_seen[swept_frame], status_first[15:8],
                       status_swept[15:8], status_swept[1:0], status_swept[2]));
      end else if (judged > response_edge && !advanced) begin
        fail($sformatf("%s: the swept frame was judged after the response, so it must see last level 1", where));
      end

      // Later frame: no fire, and level 1, armed
      if (cap_fired[later_frame] || tx_trig_seen[later_frame] !== 1'b0
          || cap_level[later_frame] !== status_swept[1:0]
          || status_later[15:0] !== {status_swept[15:8], 8'b0000_0101}) begin
        fail($sformatf("%s: the later frame (cap_trigger %b, mark %b, level before %0d, SEQ_STATUS %08h after %08h), expected no fire at last level 1",
                       where, cap_fired[later_frame], tx_trig_seen[later_frame], cap_level[later_frame],
                       status_later, status_swept));
      end
      outcome = "neither";
      if (fired) begin
        outcome = sweep_rearm ? "fired" : "ignored";
      end else if (advanced) begin
        outcome = "advanced";
      end
      $display("offset %0d: event judged %0d cycles after the write was taken, %s", offset,
               judged - write_edge, outcome);
    end

    $display("rearm %b: swept event judged before the write %0d times, on its edge %0d, on the arm edge %0d, later %0d",
             sweep_rearm,
             before_count, on_count, arm_count, after_count);
    if (before_count == 0 || on_count == 0 || arm_count == 0 || after_count == 0) begin
      fail("the sweep did not judge the event before, on, at the arm edge of and after the write");
    end
  endtask

  // Every clk_qtr edge seen so far, by the cycle that it began
  bit qtr_edges [WATCHDOG_CYCLES + 2];

  always @(sampled) begin
    if (qtr_before) begin
      qtr_edges[cycle] = 1'b1;
    end
  end

  function automatic bit qtr_edge(input int edge_cycle);
    return qtr_edges[edge_cycle];
  endfunction

  task automatic wait_events(input int count);
    int start;
    start = cycle;
    while (cap_events < count) begin
      step();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("cap event %0d did not come", count - 1));
        $display("DIRECTED FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_frames(input int count, input int last);
    while (tx_frames < count) begin
      step();
      if (cycle - last > WAIT_LIMIT) begin
        fail($sformatf("tx frame %0d did not come", count - 1));
        $display("DIRECTED FAIL");
        $finish;
      end
    end
  endtask

  // Power-up from a set state of the clock generator
  // The unreset flops start as follows: the previous all-reset flag at 1,
  // the plain stages of the three root-clock reset synchronizers at 0 (so
  // all three resets are seen asserted from the first cycle), and the divide
  // counter at `start`. The resets are low from the first edge for 64 cycles
  // and rise after edge 64. The release is seen after edge 68 and the
  // counter holds 0 after edge 69, so from there on it holds n - 69 (mod 4)
  // after edge n, whatever the start.
  int power_up_start = 0;

  initial begin : start_state
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "power_up") begin
      void'($value$plusargs("start=%d", power_up_start));
      dut.u_clock_gen.all_reset_seen_q = 1'b1;
      dut.u_clock_gen.u_core_reset.stage_1 = 1'b0;
      dut.u_clock_gen.u_core_reset.stage_2 = 1'b0;
      dut.u_clock_gen.u_half_reset_seen.stage_1 = 1'b0;
      dut.u_clock_gen.u_half_reset_seen.stage_2 = 1'b0;
      dut.u_clock_gen.u_qtr_reset_seen.stage_1 = 1'b0;
      dut.u_clock_gen.u_qtr_reset_seen.stage_2 = 1'b0;
      dut.u_clock_gen.div_count = 2'(power_up_start);
    end
  end

  task automatic power_up();
    int mismatches;
    int residue;
    logic [1:0] count;
    mismatches = 0;
    residue = -1;
    for (int edge_number = 1; edge_number <= POWER_UP_RESET + POWER_UP_AFTER; edge_number++) begin
      step();
      if (edge_number == POWER_UP_RESET) begin
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
      end
      count = 2'(edge_number - POWER_UP_CLEAR);
      if (edge_number >= POWER_UP_CLEAR && (half_phase !== count[0] || qtr_phase !== (count == 2'd3))) begin
        mismatches++;
        if (mismatches == 1) begin
          fail($sformatf("start count %0d: after edge %0d half_phase %b qtr_phase %b, expected %b %b for a clear after edge %0d",
                         power_up_start, edge_number, half_phase, qtr_phase, count[0],
                         count == 2'd3, POWER_UP_CLEAR));
        end
      end
      if (qtr_phase === 1'b1 && edge_number > POWER_UP_AFTER / 2 + POWER_UP_RESET) begin
        residue = edge_number % 4;
      end
    end
    $display("start count %0d: after the reset qtr_phase follows edges %0d mod 4 (the rule gives 0), %0d cycles off the rule",
             power_up_start, residue, mismatches);
  endtask

  // Main sequence

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test= given");
      $display("DIRECTED FAIL");
      $finish;
    end
    $display("test %s", test_name);

    if (test_name == "power_up") begin
      #1;
      rst_core_n = 1'b0;
      rst_half_n = 1'b0;
      rst_qtr_n = 1'b0;
      power_up();
    end else begin
      #1;
      power_on();
      clear_lookup();
      if (test_name == "withdrawn_access") begin
        withdrawn_accesses();
      end else if (test_name == "arm_sweep") begin
        void'($value$plusargs("rearm=%d", sweep_rearm));
        arm_sweep();
      end else begin
        fail($sformatf("unknown test %s", test_name));
      end
    end

    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("DIRECTED FAIL");
    end else begin
      $display("DIRECTED PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #(longint'(WATCHDOG_CYCLES) * (HIGH_PS + LOW_PS));
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("DIRECTED FAIL");
    $finish;
  end

endmodule
