// AXI4-Lite slave and top registers on clk_half.
// The slave takes one transfer at a time and only while every domain and
// every partition is out of reset. Top registers answer at once, SRAM words
// wait for a free bank edge, and partition registers go out over reg_* and
// wait for the reply, which ends in SLVERR if a reset arrives first.
module axi_regs (
  input  logic              clk_half,
  input  logic              rst_n,

  // AXI4-Lite
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [15:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // readiness
  input  logic              core_ready,
  input  logic              qtr_ready,
  input  logic [3:0]        part_ready,

  // partition registers
  output logic              preg_valid,
  output logic [1:0]        preg_port,
  output logic              preg_write,
  output logic [7:0]        preg_addr,
  output logic [31:0]       preg_wdata,
  input  logic [3:0]        preg_rvalid,
  input  logic [3:0][31:0]  preg_rdata,

  // SRAM words
  output logic              sram_req,
  output logic [1:0]        sram_kind,
  output logic [1:0]        sram_port,
  output logic [7:0]        sram_index,
  output logic              sram_write,
  output logic [127:0]      sram_wdata,
  input  logic              st_grant,
  input  logic [3:0]        gcl_grant,
  input  logic [3:0][63:0]  st_rdata,
  input  logic [3:0][127:0] ss_rdata,
  input  logic [3:0][63:0]  gcl_rdata,

  // LOCAL_COUNT
  output logic              count_write,
  output logic [1:0]        count_port,
  output logic [31:0]       count_wdata,
  input  logic [3:0][31:0]  local_count,

  // sequencer
  output logic              seq_arm,
  output logic              seq_rearm,
  output logic [1:0]        seq_last,
  output logic [3:0][3:0]   cond_ports,
  output logic [3:0][7:0]   cond_mask,
  output logic [3:0][7:0]   cond_value,
  input  logic [1:0]        seq_level,
  input  logic              seq_armed,
  input  logic [7:0]        seq_fire_count,

  // shaper, index {port, class B}
  output logic [7:0][9:0]   idle_slope,
  output logic [7:0][23:0]  hi_credit,
  output logic [7:0]        slope_write,

  // gate lists
  input  logic [3:0]        gcl_list_b,
  input  logic [3:0]        gcl_ok
);

  localparam logic [31:0] ID_VALUE = 32'h15E7_0001;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // SRAM kinds
  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_STATE = 2'd1;
  localparam logic [1:0] KIND_PENDING = 2'd2;
  localparam logic [1:0] KIND_OPERATIONAL = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    SRAM_WAIT,
    SRAM_DATA,
    PART_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        last_write;
  logic        op_write;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_strobe_ok;
  logic [95:0] staging;

  logic        core_ready_q;
  logic        qtr_ready_q;
  logic [3:0]  part_ready_q;
  logic        ready_flag;
  logic [3:0]  preg_rvalid_q;
  logic [3:0][31:0] preg_rdata_q;

  logic        arm_age;
  logic        slope_request;
  logic [7:0]  slope_age;
  logic [3:0]  seq_ctrl;

  // Decode
  logic        in_top;
  logic        in_part;
  logic        in_table;
  logic        in_state;
  logic        in_pending;
  logic        in_operational;
  logic        mapped;
  logic        last_word;
  logic [1:0]  word;
  logic [1:0]  part_port;
  logic        sram_granted;

  logic        exec_valid;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        start_part;
  logic        start_sram;
  logic        stage_write;
  logic        top_write;

  logic [31:0] top_rdata;
  logic [31:0] sram_word;
  logic [63:0] table_entry;
  logic [127:0] state_entry;
  logic [63:0] list_entry;
  logic [2:0]  shaper_index;

  // Readiness
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
      qtr_ready_q  <= 1'b0;
      part_ready_q <= 4'd0;
    end else begin
      core_ready_q <= core_ready;
      qtr_ready_q  <= qtr_ready;
      part_ready_q <= part_ready;
    end
  end

  assign ready_flag = core_ready_q && qtr_ready_q && &part_ready_q;

  // Partition replies
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      preg_rvalid_q <= 4'd0;
    end else begin
      preg_rvalid_q <= preg_rvalid;
    end
  end

  always_ff @(posedge clk_half) begin
    for (int p = 0; p < 4; p++) begin
      if (preg_rvalid[p]) begin
        preg_rdata_q[p] <= preg_rdata[p];
      end
    end
  end

  // Address decode
  assign in_top         = op_addr[15:12] == 4'h0;
  assign in_part        = op_addr[15:10] == 6'b0001_00;
  assign in_table       = op_addr[15:13] == 3'b001;
  assign in_state       = op_addr[15:14] == 2'b01;
  assign in_pending     = op_addr[15:13] == 3'b100;
  assign in_operational = op_addr[15:13] == 3'b101;
  assign mapped         = in_top || in_part || in_table || in_state || in_pending || in_operational;

  assign part_port = op_addr[9:8];
  assign word      = in_state ? op_addr[3:2] : {1'b0, op_addr[2]};
  assign last_word = in_state ? word == 2'd3 : word == 2'd1;

  always_comb begin
    if (in_state) begin
      sram_kind  = KIND_STATE;
      sram_port  = op_addr[13:12];
      sram_index = op_addr[11:4];
    end else begin
      if (in_table) begin
        sram_kind = KIND_TABLE;
      end else if (in_pending) begin
        sram_kind = KIND_PENDING;
      end else begin
        sram_kind = KIND_OPERATIONAL;
      end
      sram_port  = op_addr[12:11];
      sram_index = op_addr[10:3];
    end
  end

  assign sram_write   = op_write;
  assign sram_wdata   = in_state ? {op_wdata, staging} : {64'd0, op_wdata, staging[31:0]};
  assign sram_granted = sram_req && (sram_kind[1] ? gcl_grant[sram_port] : st_grant);

  // Top register reads
  assign shaper_index = {op_addr[5:4], op_addr[3]};

  always_comb begin
    top_rdata = 32'd0;
    if (op_addr[11:2] == 10'h000) begin
      top_rdata = ID_VALUE;
    end else if (op_addr[11:2] == 10'h001) begin
      top_rdata = {24'd0, part_ready_q, 1'b0, qtr_ready_q, 1'b1, core_ready_q};
    end else if (op_addr[11:4] == 8'h01) begin
      top_rdata = local_count[op_addr[3:2]];
    end else if (op_addr[11:2] == 10'h008) begin
      top_rdata = {28'd0, seq_ctrl};
    end else if (op_addr[11:2] == 10'h009) begin
      top_rdata = {16'd0, seq_fire_count, 5'd0, seq_armed, seq_level};
    end else if (op_addr[11:4] == 8'h04) begin
      top_rdata = {8'd0, cond_value[op_addr[3:2]], cond_mask[op_addr[3:2]], 4'd0, cond_ports[op_addr[3:2]]};
    end else if (op_addr[11:6] == 6'h04) begin
      if (op_addr[2]) begin
        top_rdata = {8'd0, hi_credit[shaper_index]};
      end else begin
        top_rdata = {22'd0, idle_slope[shaper_index]};
      end
    end else if (op_addr[11:4] == 8'h20) begin
      top_rdata = {30'd0, gcl_ok[op_addr[3:2]], gcl_list_b[op_addr[3:2]]};
    end
  end

  // SRAM word select
  assign table_entry = st_rdata[sram_port];
  assign state_entry = ss_rdata[sram_port];
  assign list_entry  = gcl_rdata[sram_port];

  always_comb begin
    if (sram_kind == KIND_STATE) begin
      case (word)
        2'd0:    sram_word = state_entry[31:0];
        2'd1:    sram_word = state_entry[63:32];
        2'd2:    sram_word = state_entry[95:64];
        default: sram_word = state_entry[127:96];
      endcase
    end else if (sram_kind == KIND_TABLE) begin
      sram_word = word[0] ? table_entry[63:32] : table_entry[31:0];
    end else begin
      sram_word = word[0] ? list_entry[63:32] : list_entry[31:0];
    end
  end

  // Transfer control
  // The transfer chosen in IDLE takes place on the EXEC edge, at which its
  // READY is high, only if its VALID is still high there. A master that
  // drops VALID before that edge (at its own reset) makes no transfer, and
  // the slave returns to IDLE without acting.
  assign exec_valid = op_write ? s_axi_awvalid && s_axi_wvalid : s_axi_arvalid;

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = 32'd0;
    start_part   = 1'b0;
    start_sram   = 1'b0;
    stage_write  = 1'b0;
    top_write    = 1'b0;
    case (state)
      EXEC: begin
        if (!exec_valid) begin
          // no transfer
        end else if (!mapped || (op_write && !op_strobe_ok)) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end else if (in_top) begin
          finish      = 1'b1;
          finish_data = top_rdata;
          top_write   = op_write;
        end else if (in_part) begin
          start_part = 1'b1;
        end else if (op_write && in_operational) begin
          finish = 1'b1;
        end else if (op_write && !last_word) begin
          finish      = 1'b1;
          stage_write = 1'b1;
        end else begin
          start_sram = 1'b1;
        end
      end
      SRAM_WAIT: begin
        finish = sram_granted && op_write;
      end
      SRAM_DATA: begin
        finish      = 1'b1;
        finish_data = sram_word;
      end
      PART_WAIT: begin
        if (!ready_flag) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end else if (preg_rvalid_q[part_port]) begin
          finish      = 1'b1;
          finish_data = preg_rdata_q[part_port];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      state         <= IDLE;
      last_write    <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= 32'd0;
      sram_req      <= 1'b0;
      preg_valid    <= 1'b0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      preg_valid    <= 1'b0;

      case (state)
        IDLE: begin
          if (ready_flag && s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && last_write)) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= EXEC;
          end else if (ready_flag && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= EXEC;
          end
        end
        EXEC: begin
          if (exec_valid) begin
            last_write <= op_write;
          end
          if (!exec_valid) begin
            state <= IDLE;
          end else if (start_part) begin
            preg_valid <= 1'b1;
            state      <= PART_WAIT;
          end else if (start_sram) begin
            sram_req <= 1'b1;
            state    <= SRAM_WAIT;
          end
        end
        SRAM_WAIT: begin
          if (sram_granted) begin
            sram_req <= 1'b0;
            if (!op_write) begin
              state <= SRAM_DATA;
            end
          end
        end
        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (finish) begin
        state <= RESPOND;
        if (op_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= finish_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= finish_error ? RESP_SLVERR : RESP_OKAY;
          s_axi_rdata  <= finish_data;
        end
      end
    end
  end

  // Transfer capture
  // Address and data are taken when the transfer is chosen. A master that
  // keeps VALID high holds them until the ready that follows one cycle later.
  always_ff @(posedge clk_half) begin
    if (state == IDLE) begin
      if (s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && last_write)) begin
        op_write     <= 1'b1;
        op_addr      <= s_axi_awaddr;
        op_wdata     <= s_axi_wdata;
        op_strobe_ok <= &s_axi_wstrb;
      end else if (s_axi_arvalid) begin
        op_write <= 1'b0;
        op_addr  <= s_axi_araddr;
      end
    end
  end

  // Staging register
  // Each word is written through its own fixed slice. Yosys turns a variable
  // part-select write into a select with a negative base, which Verilator
  // reads as base 0, so a netlist simulation would lose words 1 and 2.
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      staging <= 96'd0;
    end else if (stage_write) begin
      case (word)
        2'd0:    staging[31:0]  <= op_wdata;
        2'd1:    staging[63:32] <= op_wdata;
        default: staging[95:64] <= op_wdata;
      endcase
    end
  end

  // Partition access
  // Address bits 1:0 are ignored, as in every other window.
  always_ff @(posedge clk_half) begin
    if (start_part) begin
      preg_port  <= part_port;
      preg_write <= op_write;
      preg_addr  <= {op_addr[7:2], 2'b00};
      preg_wdata <= op_wdata;
    end
  end

  // Top register writes
  assign count_write = top_write && op_addr[11:4] == 8'h01;
  assign count_port  = op_addr[3:2];
  assign count_wdata = op_wdata;

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      seq_ctrl   <= 4'd0;
      cond_ports <= '0;
      cond_mask  <= '0;
      cond_value <= '0;
      idle_slope <= '0;
      hi_credit  <= '0;
    end else if (top_write) begin
      if (op_addr[11:2] == 10'h008) begin
        seq_ctrl <= op_wdata[3:0];
      end
      if (op_addr[11:4] == 8'h04) begin
        cond_ports[op_addr[3:2]] <= op_wdata[3:0];
        cond_mask[op_addr[3:2]]  <= op_wdata[15:8];
        cond_value[op_addr[3:2]] <= op_wdata[23:16];
      end
      if (op_addr[11:6] == 6'h04) begin
        if (op_addr[2]) begin
          hi_credit[shaper_index] <= op_wdata[23:0];
        end else begin
          idle_slope[shaper_index] <= op_wdata[9:0];
        end
      end
    end
  end

  assign seq_rearm = seq_ctrl[1];
  assign seq_last  = seq_ctrl[3:2];

  // Idle slope write, held for two cycles so that one clk_qtr edge takes it
  assign slope_request = top_write && op_addr[11:6] == 6'h04 && !op_addr[2];

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      slope_write <= 8'd0;
      slope_age   <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (slope_request && shaper_index == 3'(c)) begin
          slope_write[c] <= 1'b1;
          slope_age[c]   <= 1'b0;
        end else begin
          slope_write[c] <= slope_write[c] && !slope_age[c];
          slope_age[c]   <= slope_write[c] && !slope_age[c];
        end
      end
    end
  end

  // Arm request, held for two cycles so that one clk_qtr edge takes it
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      seq_arm <= 1'b0;
      arm_age <= 1'b0;
    end else if (top_write && op_addr[11:2] == 10'h008 && op_wdata[0]) begin
      seq_arm <= 1'b1;
      arm_age <= 1'b0;
    end else begin
      seq_arm <= seq_arm && !arm_age;
      arm_age <= seq_arm && !arm_age;
    end
  end

endmodule
