// AHB-Lite register slave on fabric_clk. ID and SCRATCH answer without wait
// states. Every other register lives in the core domain and is reached
// through a toggle request and acknowledge pair, which holds the bus with
// wait states until the core side has answered. Refused accesses, and every
// core-domain access while the core domain is in reset, end in the two-cycle
// ERROR response. A core reset sets the march table's copy here to March C-,
// and the core side then writes the same table to the lanes, whose own tables
// have no reset, before it answers its first request.

module vpu_ahb_regs (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         busy,
  input  logic         illegal,
  input  logic         misaligned,
  input  logic [11:0]  vl,
  input  logic [7:0]   vtype,
  input  logic [31:0]  retired,
  output logic         clear_illegal,
  output logic         clear_misaligned,
  output logic [3:0]   load_lead,
  output logic         dispatch_enable,
  output logic         cfg_table_we,
  output logic [3:0]   cfg_table_addr,
  output logic [15:0]  cfg_table_data,
  output logic         cfg_bist_start,
  output logic [6:0]   cfg_bist_backgrounds,
  input  logic [3:0]   bist_busy,
  input  logic [3:0]   bist_done,
  input  logic [3:0]   bist_fail,
  input  logic [95:0]  bist_fail_info
);

  localparam logic [31:0] ID_VALUE = 32'h4556_5055;

  // Word offsets of the core-domain registers (haddr[7:2])
  localparam logic [5:0] WORD_STATUS    = 6'h01;
  localparam logic [5:0] WORD_VL        = 6'h02;
  localparam logic [5:0] WORD_VTYPE     = 6'h03;
  localparam logic [5:0] WORD_BIST_CTRL = 6'h04;
  localparam logic [5:0] WORD_LOAD_LEAD = 6'h05;
  localparam logic [5:0] WORD_RETIRED   = 6'h06;

  // The lanes see a start two register stages late and report bist_busy
  // one stage after that, so a start is counted as running for this many
  // cycles before bist_busy takes over.
  localparam logic [2:0] START_HOLD = 3'd4;

  // March table after a core reset
  // March C-: w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), r0
  localparam logic [15:0] RESET_TABLE [16] = '{
    16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  // Fabric side

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_START,
    BUS_WAIT,
    BUS_ANSWER,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  typedef enum logic [1:0] {
    READ_ID,
    READ_SCRATCH,
    READ_CORE
  } read_select_t;

  bus_state_t   bus_state;
  read_select_t read_select;
  logic         scratch_write;
  logic [31:0]  scratch;
  logic [5:0]   access_word;
  logic         access_write;
  logic [31:0]  core_read_data;

  // Core domain state as seen on fabric_clk
  // Each end of the handshake is cleared at once only by its own domain's
  // reset. It sees the other reset through this synchronizer, and its mirror
  // on the core side, as a synchronous clear, so that one clock edge decides
  // every part of an access.
  logic core_up;

  vpu_sync u_core_up_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // Address decode
  // Every access is a single word, so hburst, hprot and the difference
  // between SEQ and NONSEQ carry nothing here. Only haddr[7:0] is decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  unused_hburst;
  logic [3:0]  unused_hprot;
  logic [23:0] unused_haddr;
  logic        unused_htrans;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_hburst = ahb_hburst;
  assign unused_hprot = ahb_hprot;
  assign unused_haddr = ahb_haddr[31:8];
  assign unused_htrans = ahb_htrans[0];

  logic [7:0] offset;
  logic       transfer;
  logic       size_ok;
  logic       is_id;
  logic       is_scratch;
  logic       is_march;
  logic       is_core_read_only;
  logic       is_core_writable;
  logic       is_core;
  logic       refused_now;

  assign offset = ahb_haddr[7:0];
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'b010) & (offset[1:0] == 2'b00);
  assign is_id = offset[7:2] == 6'h00;
  assign is_scratch = offset[7:2] == 6'h20;
  assign is_march = offset[7:6] == 2'b01;

  always_comb begin
    case (offset[7:2])
      WORD_VL,
      WORD_VTYPE,
      WORD_RETIRED,
      6'h08,
      6'h09,
      6'h0A,
      6'h0B: is_core_read_only = 1'b1;
      default: is_core_read_only = 1'b0;
    endcase
  end

  assign is_core_writable = is_march | (offset[7:2] == WORD_STATUS) | (offset[7:2] == WORD_BIST_CTRL) | (offset[7:2] == WORD_LOAD_LEAD);
  assign is_core = is_core_read_only | is_core_writable;

  always_comb begin
    refused_now = 1'b0;
    if (!size_ok) begin
      refused_now = 1'b1;
    end else if (!(is_id | is_scratch | is_core)) begin
      refused_now = 1'b1;
    end else if (ahb_hwrite & (is_id | is_core_read_only)) begin
      refused_now = 1'b1;
    end else if (is_core & !core_up) begin
      refused_now = 1'b1;
    end
  end

  // Handshake, fabric end
  logic        request_toggle;
  logic [5:0]  request_word;
  logic        request_write;
  logic [15:0] request_data;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_arrived;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic        response_error;

  vpu_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign ack_arrived = ack_sync ^ ack_seen;

  // The toggle follows a core reset back to 0 as a synchronous clear, once
  // core_up has fallen.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (!core_up) begin
        request_toggle <= 1'b0;
      end else if (bus_state == BUS_START) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Request payload
  // No reset, so that a fabric reset cannot change it while the core side
  // takes it. It changes only at the next request.
  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_START) begin
      request_word <= access_word;
      request_write <= access_write;
      request_data <= ahb_hwdata[15:0];
    end
  end

  // Bus state machine
  logic bus_ready;

  assign bus_ready = (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_LAST) | ((bus_state == BUS_ANSWER) & core_up);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      bus_state <= BUS_IDLE;
      read_select <= READ_ID;
      scratch_write <= 1'b0;
      access_word <= '0;
      access_write <= 1'b0;
      core_read_data <= '0;
    end else begin
      scratch_write <= 1'b0;
      case (bus_state)
        BUS_START: begin
          bus_state <= BUS_WAIT;
        end
        BUS_WAIT: begin
          if (!core_up) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (ack_arrived) begin
            core_read_data <= response_data;
            read_select <= READ_CORE;
            bus_state <= response_error ? BUS_ERROR_FIRST : BUS_ANSWER;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_LAST;
        end
        // A core reset clears ack_toggle, which can look like an answer for
        // one edge before core_up falls. An answer is therefore checked
        // against core_up once more in BUS_ANSWER, which otherwise acts as
        // BUS_IDLE, and turns into ERROR if the core domain went down.
        default: begin
          bus_state <= BUS_IDLE;
          if ((bus_state == BUS_ANSWER) & !core_up) begin
            bus_state <= BUS_ERROR_LAST;
          end else if (transfer) begin
            if (refused_now) begin
              bus_state <= BUS_ERROR_FIRST;
            end else if (is_core) begin
              bus_state <= BUS_START;
              access_word <= offset[7:2];
              access_write <= ahb_hwrite;
            end else if (is_scratch) begin
              read_select <= READ_SCRATCH;
              scratch_write <= ahb_hwrite;
            end else begin
              read_select <= READ_ID;
            end
          end
        end
      endcase
    end
  end

  // Fabric registers
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= ahb_hwdata;
    end
  end

  // Bus outputs
  assign ahb_hreadyout = bus_ready;
  assign ahb_hresp = (bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_LAST) | ((bus_state == BUS_ANSWER) & !core_up);

  always_comb begin
    case (read_select)
      READ_SCRATCH: ahb_hrdata = scratch;
      READ_CORE: ahb_hrdata = core_read_data;
      default: ahb_hrdata = ID_VALUE;
    endcase
  end

  // Core side

  // Fabric domain state as seen on core_clk
  logic fabric_up;

  vpu_sync u_fabric_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_up)
  );

  // Handshake, core end
  logic request_sync;
  logic request_seen;
  logic request_arrived;

  vpu_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // No request is taken until the table push has ended.
  logic push_done;

  assign request_arrived = (request_sync ^ request_seen) & push_done & fabric_up;

  // Each access is made one cycle after its request arrives. A write of
  // BIST_CTRL closes dispatch in that cycle, so that an instruction that
  // entered the dispatch queue just before shows up in busy when the start
  // is checked.
  // A fabric reset clears request_toggle, which can look like a request for
  // one edge before fabric_up falls. fabric_up has fallen by the cycle after
  // such a request arrives, so access_take checks it once more.
  logic access_go;
  logic access_take;

  assign access_take = access_go & fabric_up;

  // Payload taken on arrival
  logic [5:0]  core_word;
  logic        core_write;
  logic [15:0] core_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_word <= '0;
      core_write <= 1'b0;
      core_data <= '0;
    end else if (request_arrived) begin
      core_word <= request_word;
      core_write <= request_write;
      core_data <= request_data;
    end
  end

  // BIST state
  logic [2:0] start_hold;
  logic       bist_running;
  logic       all_done;
  logic       all_done_last;
  logic       bist_done_flag;

  assign bist_running = (start_hold != 3'd0) | (|bist_busy);
  assign all_done = &bist_done;

  // Access decode
  logic        access_status;
  logic        access_bist_ctrl;
  logic        access_load_lead;
  logic        access_march;
  logic        write_status;
  logic        write_bist_ctrl;
  logic        write_load_lead;
  logic        write_march;
  logic        refused;
  logic [3:0]  lead_value;
  logic        lead_in_range;

  assign access_status = core_word == WORD_STATUS;
  assign access_bist_ctrl = core_word == WORD_BIST_CTRL;
  assign access_load_lead = core_word == WORD_LOAD_LEAD;
  assign access_march = core_word[5:4] == 2'b01;

  // A lead of 0 would stall every load, so LOAD_LEAD refuses values
  // outside 1 to 8.
  assign lead_value = core_data[3:0];
  assign lead_in_range = (lead_value != 4'd0) & (lead_value <= 4'd8);

  always_comb begin
    refused = 1'b0;
    if (core_write) begin
      if (access_bist_ctrl) begin
        refused = bist_running | busy;
      end else if (access_march) begin
        refused = bist_running;
      end else if (access_load_lead) begin
        refused = !lead_in_range;
      end
    end
  end

  assign write_status = access_take & core_write & access_status;
  assign write_bist_ctrl = access_take & core_write & access_bist_ctrl & !refused;
  assign write_load_lead = access_take & core_write & access_load_lead & !refused;
  assign write_march = access_take & core_write & access_march & !refused;

  // Table push
  // The lanes leave reset two cycles after this side, so the push waits for
  // 16 cycles and then writes entries 0 to 15, one a cycle.
  logic [4:0] push_count;
  logic       push_write;

  assign push_write = !push_done & push_count[4];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      push_count <= '0;
      push_done <= 1'b0;
    end else if (!push_done) begin
      push_count <= push_count + 5'd1;
      push_done <= &push_count;
    end
  end

  // Core registers
  logic [15:0] march_table [16];
  logic [6:0]  backgrounds;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_lead <= 4'd5;
      backgrounds <= '0;
      start_hold <= '0;
      all_done_last <= 1'b0;
      bist_done_flag <= 1'b0;
      clear_illegal <= 1'b0;
      clear_misaligned <= 1'b0;
      cfg_bist_start <= 1'b0;
      cfg_table_we <= 1'b0;
      cfg_table_addr <= '0;
      cfg_table_data <= '0;
    end else begin
      clear_illegal <= write_status & core_data[1];
      clear_misaligned <= write_status & core_data[2];
      cfg_bist_start <= write_bist_ctrl & core_data[0];
      cfg_table_we <= write_march | push_write;
      all_done_last <= all_done;

      if (start_hold != 3'd0) begin
        start_hold <= start_hold - 3'd1;
      end

      // STATUS[4] is a flag of our own, set when every lane reports done,
      // so that software can clear it before the next start.
      if (all_done & !all_done_last) begin
        bist_done_flag <= 1'b1;
      end

      if (write_status & core_data[4]) begin
        bist_done_flag <= 1'b0;
      end

      if (write_load_lead) begin
        load_lead <= lead_value;
      end

      if (write_bist_ctrl) begin
        backgrounds <= core_data[7:1];
        if (core_data[0]) begin
          start_hold <= START_HOLD;
          bist_done_flag <= 1'b0;
        end
      end

      if (write_march) begin
        cfg_table_addr <= core_word[3:0];
        cfg_table_data <= core_data;
      end else if (push_write) begin
        cfg_table_addr <= push_count[3:0];
        cfg_table_data <= RESET_TABLE[push_count[3:0]];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      march_table <= RESET_TABLE;
    end else if (write_march) begin
      march_table[core_word[3:0]] <= core_data;
    end
  end

  assign cfg_bist_backgrounds = backgrounds;

  // Dispatch stays closed from the start until every lane is idle. It is
  // also closed in reset, so that disp_ready is low while the core domain is
  // in reset. The closing cycle of a BIST_CTRL write is decoded from the
  // fabric side's payload as the request arrives, one cycle before the copy
  // here holds it.
  logic bist_ctrl_request;

  assign bist_ctrl_request = request_arrived & request_write & (request_word == WORD_BIST_CTRL);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dispatch_enable <= 1'b0;
    end else begin
      dispatch_enable <= !(bist_running | bist_ctrl_request | (write_bist_ctrl & core_data[0]));
    end
  end

  // Read data
  logic [31:0] read_value;
  logic [1:0]  fail_lane;

  assign fail_lane = core_word[1:0];

  always_comb begin
    read_value = '0;
    if (access_march) begin
      read_value[15:0] = march_table[core_word[3:0]];
    end else begin
      case (core_word)
        WORD_STATUS: read_value = {20'd0, bist_fail, 3'd0, bist_done_flag, bist_running, misaligned, illegal, busy};
        WORD_VL: read_value = {20'd0, vl};
        WORD_VTYPE: read_value = {24'd0, vtype};
        WORD_BIST_CTRL: read_value = {24'd0, backgrounds, 1'b0};
        WORD_LOAD_LEAD: read_value = {28'd0, load_lead};
        WORD_RETIRED: read_value = retired;
        6'h08,
        6'h09,
        6'h0A,
        6'h0B: read_value = {bist_fail[fail_lane], 7'd0, bist_fail_info[24 * fail_lane +: 24]};
        default: read_value = '0;
      endcase
    end
  end

  // Response
  // The toggles follow a fabric reset back to 0 as a synchronous clear, once
  // fabric_up has fallen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      access_go <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      access_go <= request_arrived;
      if (!fabric_up) begin
        request_seen <= 1'b0;
        ack_toggle <= 1'b0;
      end else begin
        request_seen <= request_seen ^ request_arrived;
        if (access_take) begin
          ack_toggle <= ~ack_toggle;
        end
      end
    end
  end

  // Response payload
  // No reset, so that a core reset cannot change it while the fabric side
  // takes it. It changes only with the next answer.
  always_ff @(posedge core_clk) begin
    if (access_take) begin
      response_data <= read_value;
      response_error <= refused;
    end
  end

endmodule
