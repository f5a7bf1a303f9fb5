// Self-checking testbench of esker_vpu against the reference model
`timescale 1ns/1ps

module esker_vpu_tb #(
  parameter int LANE_WIDTH = 32
);
  import vpu_ref_model::*;
  import vpu_tb_pkg::*;

  // Core cycles a lane takes for an element group, 1 at 64-bit and 2 at 32-bit lanes
  localparam int GROUP_CYCLES = 64 / LANE_WIDTH;

  // Memory map of the runs
  localparam bit [31:0] DATA_BASE = 32'h0000;
  localparam int DATA_BYTES = 32'h8000;
  localparam bit [31:0] IMAGE_BASE = 32'h8000;
  localparam bit [31:0] DUMP_BASE = 32'hA000;

  localparam int AHB_WAIT_LIMIT = 400;

  // Clocks and reset length
  // The periods default to those of the design description, and +period_ns, +fabric_period_ns and
  // +scan_period_ns set them. Every reset pulse is the specification's shortest, 16 fabric_clk cycles
  // (214 ns), which follows +fabric_period_ns, and +reset_ns sets it outright.
  localparam real FABRIC_PERIOD_NS = 13.33;
  localparam real SCAN_PERIOD_NS = 20.0;
  localparam real RESET_NS = 214.0;

  real core_period_ns = 6.45;
  real fabric_nominal_ns = FABRIC_PERIOD_NS;
  real scan_period_ns = SCAN_PERIOD_NS;
  real reset_ns = RESET_NS;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_clk = 1'b0;

  // The scan run holds core_clk and fabric_clk low, and stops scan_clk low between shift and capture
  bit mission_clocks = 1;
  bit scan_clock_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(core_period_ns / 4.0);
    forever #(core_period_ns / 2.0) core_clk = mission_clocks && !core_clk;
  end

  // The register access check runs the bus at other periods for a while
  real fabric_period_ns;

  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_nominal_ns));
    fabric_period_ns = fabric_nominal_ns;
    #1.7;
    forever #(fabric_period_ns / 2.0) fabric_clk = mission_clocks && !fabric_clk;
  end

  initial begin
    void'($value$plusargs("scan_period_ns=%f", scan_period_ns));
    #3.1;
    forever #(scan_period_ns / 2.0) scan_clk = scan_clock_run && !scan_clk;
  end

  // Test pins
  localparam int SCAN_CHAINS = 27 + 4 * 10;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The bench's own port and bus logic follows the clock that the top group runs on. The port logic and the
  // memory skip shift pulses, in which the port registers of a netlist carry scan data.
  logic port_clk;
  logic bus_clk;

  assign port_clk = test_mode ? scan_clk && !scan_en : core_clk;
  assign bus_clk = test_mode ? scan_clk : fabric_clk;

  // Resets. Each run pulls them low at time 0, so that the asynchronous resets see an edge before the first clock.
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Ports
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [95:0]  disp_data = '0;
  logic         ldq_valid;
  logic         ldq_ready;
  logic [31:0]  ldq_addr;
  logic         ldr_valid;
  logic         ldr_ready;
  logic [255:0] ldr_data;
  logic         st_valid;
  logic         st_ready;
  logic [31:0]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_strb;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // The top takes its default width here, and another width from a configuration in lane_width.sv
  esker_vpu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .ldq_valid     (ldq_valid),
    .ldq_ready     (ldq_ready),
    .ldq_addr      (ldq_addr),
    .ldr_valid     (ldr_valid),
    .ldr_ready     (ldr_ready),
    .ldr_data      (ldr_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_strb       (st_strb),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TCM
  int tcm_latency = 2;
  int request_stall_percent = 0;
  int request_period = 0;
  int return_gap_percent = 0;
  int store_stall_percent = 0;
  int unsigned seed = 1;

  tcm_model u_tcm (
    .clk                   (port_clk),
    .rst_n                 (core_rst_n),
    .ldq_valid             (ldq_valid),
    .ldq_ready             (ldq_ready),
    .ldq_addr              (ldq_addr),
    .ldr_valid             (ldr_valid),
    .ldr_ready             (ldr_ready),
    .ldr_data              (ldr_data),
    .st_valid              (st_valid),
    .st_ready              (st_ready),
    .st_addr               (st_addr),
    .st_data               (st_data),
    .st_strb               (st_strb),
    .latency               (tcm_latency),
    .request_stall_percent (request_stall_percent),
    .request_period        (request_period),
    .return_gap_percent    (return_gap_percent),
    .store_stall_percent   (store_stall_percent),
    .seed                  (seed)
  );

  // Run state
  vpu_model model;
  random_source program_random;
  random_source port_random;
  random_source bus_random;
  string test_name;
  int errors = 0;
  longint cycle = 0;
  int unsigned accepted = 0;
  longint accept_cycle = 0;
  int dispatch_gap_percent = 0;
  int unsigned instructions_taken = 0;
  int unsigned lines_checked = 0;
  int unsigned beats_checked = 0;
  bit flush_dispatch = 0;
  bit [95:0] dispatch_queue [$];

  // Cycle records of the load and store beats, for the latency and throughput figures
  longint load_beat_cycles [$];
  longint store_first_valid_cycles [$];
  longint store_accept_cycles [$];
  longint store_waiting_since = -1;
  longint request_cycles [bit [31:0]];  // first request of each line
  longint beat_cycles [bit [31:0]];     // last beat of each line

  // Requests taken and not yet returned can only be fewer than those not yet read from the return FIFO, which
  // LOAD_LEAD bounds. The bench writes LOAD_LEAD only while the unit is idle.
  int load_lead_limit = 5;
  int unsigned requests_taken = 0;
  int unsigned returns_taken = 0;

  // +error_limit raises the count at which a run stops, so that every case of a failing run can be seen
  int error_limit = 20;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void stop_run(string text);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  // Port monitor and dispatch driver
  bit core_reset_held = 0;
  bit previous_live = 0;
  bit previous_ldq_wait = 0;
  bit previous_st_wait = 0;

  // Copies of the payloads for the hold checks. They are four-state, because a byte that the design leaves
  // unknown must compare equal to itself in the next cycle, and a byte that turns unknown must not.
  logic [31:0] previous_ldq_addr;
  logic [31:0] previous_st_addr;
  logic [255:0] previous_st_data;
  logic [31:0] previous_st_strb;
  int cycles_since_reset = 0;
  int disp_ready_low = 0;

  // Memory order at the ports, line by line. Every load and store of the program gets its place in program
  // order when it is queued, and keeps its lines while it has requests or beats left. A load request for a line
  // must come after every beat of each earlier store that writes the line, and a store beat for a line after
  // every request of each earlier load for the line.
  int unsigned program_index = 0;
  int unsigned line_owners [$];
  int unsigned beat_owners [$];
  int unsigned transfers_left [int unsigned];
  bit access_is_store [int unsigned];
  bit [31:0] access_lines [int unsigned][$];
  int unsigned line_transfers_left [bit [63:0]];
  int unsigned order_errors = 0;

  function automatic void record_access(int unsigned index, bit is_store, int first);
    int last;
    bit [31:0] line;
    last = is_store ? model.expected_beats.size() : model.expected_lines.size();
    if (last == first)
      return;
    transfers_left[index] = last - first;
    access_is_store[index] = is_store;
    access_lines[index] = {};
    for (int k = first; k < last; k++) begin
      line = is_store ? model.expected_beats[k].addr : model.expected_lines[k];
      if (is_store)
        beat_owners.push_back(index);
      else
        line_owners.push_back(index);
      if (!line_transfers_left.exists({index, line})) begin
        line_transfers_left[{index, line}] = 0;
        access_lines[index].push_back(line);
      end
      line_transfers_left[{index, line}] = line_transfers_left[{index, line}] + 1;
    end
  endfunction

  function automatic void forget_accesses();
    line_owners.delete();
    beat_owners.delete();
    transfers_left.delete();
    access_is_store.delete();
    access_lines.delete();
    line_transfers_left.delete();
  endfunction

  // Checks one transfer of access index at line against every earlier open access of the other kind
  function automatic void check_order(int unsigned index, bit is_store, bit [31:0] line);
    foreach (transfers_left[earlier]) begin
      if (earlier >= index)
        break;
      if (access_is_store[earlier] == is_store || !line_transfers_left.exists({earlier, line}))
        continue;
      if (is_store && line_transfers_left[{earlier, line}] != 0) begin
        order_errors++;
        report_error($sformatf("memory order: store beat to line %h accepted before the request for it of the earlier load %0d",
                               line, earlier));
      end
      if (!is_store) begin
        order_errors++;
        report_error($sformatf("memory order: load request to line %h accepted with %0d beats of the earlier store %0d to it left",
                               line, transfers_left[earlier], earlier));
      end
    end
  endfunction

  function automatic void count_transfer(int unsigned index, bit [31:0] line);
    if (!transfers_left.exists(index) || !line_transfers_left.exists({index, line}))
      return;
    line_transfers_left[{index, line}] = line_transfers_left[{index, line}] - 1;
    transfers_left[index] = transfers_left[index] - 1;
    if (transfers_left[index] == 0) begin
      foreach (access_lines[index][k])
        line_transfers_left.delete({index, access_lines[index][k]});
      transfers_left.delete(index);
      access_is_store.delete(index);
      access_lines.delete(index);
    end
  endfunction

  function automatic void check_store_beat();
    store_beat_t expected;
    int unsigned owner;
    if (model.expected_beats.size() == 0) begin
      report_error($sformatf("store beat to %h strb %h with none expected", st_addr, st_strb));
      return;
    end
    expected = model.expected_beats.pop_front();
    owner = beat_owners.pop_front();
    check_order(owner, 1, st_addr);
    count_transfer(owner, st_addr);
    beats_checked++;
    if (st_addr !== expected.addr || st_strb !== expected.strb) begin
      report_error($sformatf("store beat to %h strb %h, expected %h strb %h", st_addr, st_strb, expected.addr, expected.strb));
      return;
    end
    for (int b = 0; b < 32; b++)
      if (expected.strb[b] && st_data[8*b +: 8] !== expected.data[8*b +: 8]) begin
        report_error($sformatf("store beat to %h byte %0d is %h, expected %h", st_addr, b, st_data[8*b +: 8], expected.data[8*b +: 8]));
        return;
      end
  endfunction

  function automatic void check_load_request();
    bit [31:0] expected;
    int unsigned owner;
    if (ldq_addr[4:0] !== 5'd0)
      report_error($sformatf("load request to %h is not a line address", ldq_addr));
    if (model.expected_lines.size() == 0) begin
      report_error($sformatf("load request to %h with none expected", ldq_addr));
      return;
    end
    expected = model.expected_lines.pop_front();
    owner = line_owners.pop_front();
    check_order(owner, 0, ldq_addr);
    count_transfer(owner, ldq_addr);
    lines_checked++;
    if (ldq_addr !== expected)
      report_error($sformatf("load request to %h, expected %h", ldq_addr, expected));
  endfunction

  always @(posedge port_clk) begin
    cycle++;
    cycles_since_reset = core_rst_n ? cycles_since_reset + 1 : 0;

    // No port takes a transfer while the core domain is in reset
    if (!core_rst_n && core_reset_held) begin
      if (disp_ready !== 1'b0)
        report_error("disp_ready is not low during core reset");
      if (ldr_ready !== 1'b0)
        report_error("ldr_ready is not low during core reset");
      if (ldq_valid !== 1'b0 || st_valid !== 1'b0)
        report_error("ldq_valid or st_valid is not low during core reset");
    end
    core_reset_held = !core_rst_n;

    if (core_rst_n && cycles_since_reset > 4 && $isunknown({disp_ready, ldq_valid, ldr_ready, st_valid}))
      report_error("a handshake output is unknown after reset");
    if (core_rst_n && disp_ready !== 1'b1)
      disp_ready_low++;

    // Valid, once high, holds its payload until taken
    if (core_rst_n && previous_live) begin
      if (previous_ldq_wait && (ldq_valid !== 1'b1 || ldq_addr !== previous_ldq_addr))
        report_error("ldq_valid or ldq_addr changed before the request was taken");
      if (previous_st_wait && (st_valid !== 1'b1 || st_addr !== previous_st_addr || st_strb !== previous_st_strb
                               || st_data !== previous_st_data))
        report_error("a store beat changed before it was taken");
    end
    previous_live = core_rst_n;
    previous_ldq_wait = ldq_valid === 1'b1 && ldq_ready !== 1'b1;
    previous_ldq_addr = ldq_addr;
    previous_st_wait = st_valid === 1'b1 && st_ready !== 1'b1;
    previous_st_addr = st_addr;
    previous_st_data = st_data;
    previous_st_strb = st_strb;

    if (core_rst_n) begin
      if (ldq_valid === 1'b1 && ldq_ready) begin
        check_load_request();
        if (!request_cycles.exists(ldq_addr))
          request_cycles[ldq_addr] = cycle;
      end
      if (ldr_valid && ldr_ready === 1'b1)
        load_beat_cycles.push_back(cycle);
      requests_taken += (ldq_valid === 1'b1 && ldq_ready) ? 1 : 0;
      returns_taken += (ldr_valid && ldr_ready === 1'b1) ? 1 : 0;
      if (requests_taken - returns_taken > load_lead_limit)
        report_error($sformatf("%0d load requests owed a return, LOAD_LEAD is %0d", requests_taken - returns_taken, load_lead_limit));
      if (st_valid === 1'b1 && store_waiting_since < 0)
        store_waiting_since = cycle;
      if (st_valid === 1'b1 && st_ready) begin
        check_store_beat();
        store_first_valid_cycles.push_back(store_waiting_since);
        store_accept_cycles.push_back(cycle);
        beat_cycles[st_addr] = cycle;
        store_waiting_since = -1;
      end
    end else begin
      store_waiting_since = -1;
      requests_taken = 0;
      returns_taken = 0;
    end

    // Dispatch
    if (flush_dispatch) begin
      disp_valid <= 1'b0;
      flush_dispatch = 0;
    end else begin
      if (disp_valid && disp_ready === 1'b1) begin
        void'(dispatch_queue.pop_front());
        accepted++;
        accept_cycle = cycle;
        instructions_taken++;
      end
      if (!disp_valid || disp_ready === 1'b1) begin
        if (dispatch_queue.size() != 0 && !port_random.chance(dispatch_gap_percent)) begin
          disp_valid <= 1'b1;
          disp_data <= dispatch_queue[0];
        end else begin
          disp_valid <= 1'b0;
        end
      end
    end
  end

  // The slave's outputs are sampled by an always block at each fabric edge, and the master's tasks wait on its
  // event. A task that waits on the clock edge itself can resume after the design's flops have updated.
  event ahb_edge;
  logic ahb_sampled_ready;
  logic ahb_sampled_resp;
  logic [31:0] ahb_sampled_rdata;

  always @(posedge bus_clk) begin
    ahb_sampled_ready = ahb_hreadyout;
    ahb_sampled_resp = ahb_hresp;
    ahb_sampled_rdata = ahb_hrdata;
    -> ahb_edge;
  end

  // AHB-Lite master, one transfer at a time. A fabric reset ends the transfer, as it resets the master too.
  bit [2:0] ahb_next_size = 3'd2;

  task automatic ahb_access(input bit write, input bit [7:0] offset, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error_response, output bit aborted);
    int waited;
    bit error_first;
    read_data = '0;
    error_response = 0;
    aborted = 0;
    error_first = 0;
    @(ahb_edge);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= {24'h0, offset};
    ahb_hwrite <= write;
    ahb_hsize <= ahb_next_size;
    ahb_next_size = 3'd2;

    // Address phase
    waited = 0;
    do begin
      @(ahb_edge);
      waited++;
      if (!fabric_rst_n || waited > AHB_WAIT_LIMIT) begin
        if (fabric_rst_n)
          report_error($sformatf("AHB address phase at %h never taken", offset));
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        aborted = 1;
        return;
      end
    end while (ahb_sampled_ready !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    // HWDATA of a read carries junk, so that a read taken as a write would show
    ahb_hwdata <= write ? write_data : bus_random.next();

    // Data phase
    waited = 0;
    forever begin
      @(ahb_edge);
      if (!fabric_rst_n) begin
        aborted = 1;
        return;
      end
      if (ahb_sampled_ready === 1'b1)
        break;
      error_first = ahb_sampled_resp === 1'b1;
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        report_error($sformatf("AHB access at %h hangs", offset));
        aborted = 1;
        return;
      end
    end
    if ($isunknown(ahb_sampled_resp) || (!write && $isunknown(ahb_sampled_rdata)))
      report_error($sformatf("AHB response at %h is unknown", offset));
    error_response = ahb_sampled_resp === 1'b1;
    read_data = ahb_sampled_rdata;
    if (error_response && !error_first)
      report_error($sformatf("ERROR response at %h lacks its first cycle", offset));
  endtask

  task automatic ahb_read(input bit [7:0] offset, output bit [31:0] data);
    bit error_response;
    bit aborted;
    ahb_access(0, offset, 0, data, error_response, aborted);
    if (error_response || aborted)
      report_error($sformatf("AHB read at %h answered ERROR", offset));
  endtask

  task automatic ahb_write(input bit [7:0] offset, input bit [31:0] data);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    ahb_access(1, offset, data, unused, error_response, aborted);
    if (error_response || aborted)
      report_error($sformatf("AHB write at %h answered ERROR", offset));
    else if (offset == REG_LOAD_LEAD)
      load_lead_limit = int'(data[3:0]);
  endtask

  task automatic ahb_expect_error(input bit write, input bit [7:0] offset, input bit [31:0] data, input string why);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    ahb_access(write, offset, data, unused, error_response, aborted);
    if (!error_response)
      report_error($sformatf("AHB %s at %h answered OKAY: %s", write ? "write" : "read", offset, why));
  endtask

  task automatic ahb_check(input bit [7:0] offset, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    ahb_read(offset, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("register %h reads %h, expected %h", offset, data & mask, expected & mask));
  endtask

  // Program builder: the model executes each instruction as it is queued
  task automatic push(input bit [31:0] instruction, input bit [31:0] rs1_value = 0, input bit [31:0] rs2_value = 0);
    bit [95:0] word;
    int first_line;
    int first_beat;
    word = {rs2_value, rs1_value, instruction};
    first_line = model.expected_lines.size();
    first_beat = model.expected_beats.size();
    model.execute(word);
    record_access(program_index, 0, first_line);
    record_access(program_index, 1, first_beat);
    program_index++;
    dispatch_queue.push_back(word);
  endtask

  task automatic set_vl(input int sew, input int lmul, input int avl);
    push(enc_vsetvli(X_VL, X_AVL, vtype_of(sew, lmul)), avl);
  endtask

  task automatic load(input int vd, input bit [31:0] base);
    push(enc_memory(0, model.sew_bits(), 2'b00, 5'(vd), 5'd0), base);
  endtask

  task automatic store(input int vs3, input bit [31:0] base);
    push(enc_memory(1, model.sew_bits(), 2'b00, 5'(vs3), 5'd0), base);
  endtask

  task automatic load_strided(input int vd, input bit [31:0] base, input bit [31:0] stride);
    push(enc_memory(0, model.sew_bits(), 2'b10, 5'(vd), X_STRIDE), base, stride);
  endtask

  task automatic store_strided(input int vs3, input bit [31:0] base, input bit [31:0] stride);
    push(enc_memory(1, model.sew_bits(), 2'b10, 5'(vs3), X_STRIDE), base, stride);
  endtask

  task automatic arith(input bit [5:0] funct6, input bit [2:0] funct3, input int vd, input int vs2, input int source1,
                       input bit [31:0] scalar = 0);
    push(enc_arith(funct6, funct3, 5'(vd), 5'(vs2), 5'(source1)), scalar);
  endtask

  task automatic chain(input int load_register, input int accumulator, input bit [31:0] source, input bit [31:0] destination,
                       input bit [31:0] scalar);
    load(load_register, source);
    arith(F_MACC, MVX, accumulator, load_register, X_SCALAR, scalar);
    store(accumulator, destination);
  endtask

  // Every vector register from the image area
  task automatic initialize_registers();
    set_vl(SEW8, M8, 2048);
    for (int group = 0; group < 32; group += 8)
      load(group, IMAGE_BASE + group * VLEN_BYTES);
  endtask

  task automatic dump_registers();
    set_vl(SEW8, M8, 2048);
    for (int group = 0; group < 32; group += 8)
      store(group, DUMP_BASE + group * VLEN_BYTES);
  endtask

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge port_clk);
  endtask

  // Waits until the traffic under way has had some store beats accepted
  task automatic wait_stores(input int beats);
    int target;
    target = store_accept_cycles.size() + beats;
    for (int waited = 0; store_accept_cycles.size() < target; waited++) begin
      @(posedge port_clk);
      if (waited > 20000)
        stop_run($sformatf("%s: no store beats for 20000 cycles", test_name));
    end
  endtask

  task automatic wait_traffic(input int limit);
    longint start;
    start = cycle;
    while (dispatch_queue.size() != 0 || disp_valid || model.expected_beats.size() != 0 || model.expected_lines.size() != 0) begin
      @(posedge port_clk);
      if (cycle - start > limit)
        stop_run($sformatf("%s: no progress for %0d cycles with %0d instructions, %0d load lines and %0d store beats outstanding",
                           test_name, limit, dispatch_queue.size(), model.expected_lines.size(), model.expected_beats.size()));
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    bit [31:0] status;
    int polls;
    wait_traffic(limit);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 200)
        stop_run("STATUS stays busy with no traffic outstanding");
    end while (status[STATUS_BUSY] !== 1'b0);
  endtask

  // Checks
  task automatic check_state();
    bit [31:0] status;
    ahb_check(REG_VL, model.vl);
    ahb_check(REG_VTYPE, model.vtype_value());
    ahb_check(REG_RETIRED, accepted);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_ILLEGAL] !== model.illegal || status[STATUS_MISALIGNED] !== model.misaligned)
      report_error($sformatf("STATUS reads %h, expected busy 0, illegal %0d, misaligned %0d", status, model.illegal, model.misaligned));
  endtask

  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    for (int addr = 0; addr < MEMORY_BYTES; addr++)
      if (tcm_memory[addr] !== model.memory[addr]) begin
        mismatches++;
        if (mismatches <= 8)
          report_error($sformatf("memory at %h is %h, expected %h", addr, tcm_memory[addr], model.memory[addr]));
      end
    if (mismatches > 8)
      report_error($sformatf("%0d memory bytes differ in all", mismatches));
  endtask

  task automatic finish_test();
    dump_registers();
    wait_idle();
    check_memory();
    check_state();
  endtask

  // Reset sequences
  task automatic fill_memory();
    for (int addr = 0; addr < MEMORY_BYTES; addr++) begin
      tcm_memory[addr] = 8'(program_random.next());
      model.memory[addr] = tcm_memory[addr];
    end
  endtask

  // After a core reset the vector state is lost and the memory holds what was stored before it
  task automatic forget_core_state();
    dispatch_queue.delete();
    flush_dispatch = 1;
    load_lead_limit = 5;
    model.reset();
    forget_accesses();
    accepted = 0;
    for (int addr = 0; addr < MEMORY_BYTES; addr++)
      model.memory[addr] = tcm_memory[addr];
  endtask

  // Core registers answer ERROR for a few fabric edges after either reset
  task automatic settle_after_reset();
    repeat (8) @(ahb_edge);
  endtask

  task automatic start_run();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(reset_ns + 40.0);
    @(negedge bus_clk);
    fabric_rst_n = 1'b1;
    @(negedge port_clk);
    core_rst_n = 1'b1;
    settle_after_reset();
    ahb_check(REG_ID, ID_VALUE);
    check_reset_values();
  endtask

  task automatic check_reset_values();
    ahb_check(REG_VL, 0);
    ahb_check(REG_VTYPE, 0);
    ahb_check(REG_LOAD_LEAD, 5, 32'hF);
    ahb_check(REG_RETIRED, 0);
    ahb_check(REG_STATUS, 0, 32'h0000_0F1F);
  endtask

  // Random programs
  function automatic int random_group(int lmul);
    return program_random.range(0, 32 / lmul - 1) * lmul;
  endfunction

  task automatic random_configuration();
    int sew;
    int lmul;
    int vlmax;
    int choice;
    int tail_policy;
    sew = program_random.range(0, 2);
    lmul = program_random.range(0, 3);
    vlmax = (VLEN_BYTES << lmul) / (1 << sew);
    choice = program_random.range(0, 99);

    // One draw a statement, since simulators order the arguments of a call differently
    if (choice < 10) begin
      tail_policy = program_random.range(1, 3);
      push(enc_vsetvli(X_VL, X_AVL, vtype_of(sew, lmul) | 11'(tail_policy << 6)), program_random.range(1, vlmax));
    end else if (choice < 55)
      set_vl(sew, lmul, program_random.chance(70) ? program_random.range(1, vlmax) : program_random.range(vlmax, vlmax + 64));
    else if (choice < 70)
      push(enc_vsetvli(X_VL, 5'd0, vtype_of(sew, lmul)));
    else if (choice < 80)
      push(enc_vsetivli(X_VL, 5'(program_random.range(1, 31)), 10'(vtype_of(sew, lmul))));
    else if (choice < 90)
      push(enc_vsetvl(X_VL, X_AVL, X_VTYPE), program_random.range(1, vlmax), 32'(vtype_of(sew, lmul)));
    else
      push(enc_vsetvli(5'd0, 5'd0, vtype_of(sew, lmul)));
  endtask

  task automatic random_unit_stride(input bit is_store, input int last_written);
    int bytes;
    int register;
    bit [31:0] base;
    bytes = model.vl * model.sew_bits() / 8;
    base = DATA_BASE + program_random.range(0, DATA_BYTES - bytes);

    // Some accesses wrap past the top of the address space into the low lines, so that they meet the others
    if (bytes > 1 && program_random.chance(8))
      base = 32'h0 - 32'(program_random.range(1, bytes - 1));
    register = (is_store && last_written % model.lmul() == 0 && program_random.chance(50)) ? last_written : random_group(model.lmul());
    if (is_store)
      store(register, base);
    else
      load(register, base);
  endtask

  task automatic random_strided(input bit is_store, input int last_written);
    int bytes;
    int stride;
    int span;
    int lowest;
    int highest;
    int register;
    if (model.vl > 48)
      set_vl(model.vsew, model.vlmul, program_random.range(1, 48));
    bytes = model.sew_bits() / 8;
    stride = bytes * program_random.range(-24, 24);
    span = stride * (int'(model.vl) - 1);
    lowest = (span < 0) ? -span : 0;
    highest = DATA_BYTES - bytes - ((span > 0) ? span : 0);
    register = (is_store && last_written % model.lmul() == 0 && program_random.chance(50)) ? last_written : random_group(model.lmul());
    if (is_store)
      store_strided(register, DATA_BASE + bytes * program_random.range((lowest + bytes - 1) / bytes, highest / bytes), stride);
    else
      load_strided(register, DATA_BASE + bytes * program_random.range((lowest + bytes - 1) / bytes, highest / bytes), stride);
  endtask

  // Every operation in every form that RVV defines for it
  typedef struct {
    bit [5:0] funct6;
    bit multiply;
    bit has_vv;
    bit has_vx;
    bit has_vi;
  } operation_entry_t;

  operation_entry_t operations [22] = '{
    '{F_ADD, 0, 1, 1, 1}, '{F_SUB, 0, 1, 1, 0}, '{F_RSUB, 0, 0, 1, 1}, '{F_MINU, 0, 1, 1, 0}, '{F_MIN, 0, 1, 1, 0},
    '{F_MAXU, 0, 1, 1, 0}, '{F_MAX, 0, 1, 1, 0}, '{F_AND, 0, 1, 1, 1}, '{F_OR, 0, 1, 1, 1}, '{F_XOR, 0, 1, 1, 1},
    '{F_SLL, 0, 1, 1, 1}, '{F_SRL, 0, 1, 1, 1}, '{F_SRA, 0, 1, 1, 1}, '{F_MV, 0, 1, 1, 1},
    '{F_MUL, 1, 1, 1, 0}, '{F_MULH, 1, 1, 1, 0}, '{F_MULHU, 1, 1, 1, 0}, '{F_MULHSU, 1, 1, 1, 0},
    '{F_MACC, 1, 1, 1, 0}, '{F_NMSAC, 1, 1, 1, 0}, '{F_MADD, 1, 1, 1, 0}, '{F_NMSUB, 1, 1, 1, 0}
  };

  task automatic random_arithmetic(inout int last_written);
    operation_entry_t entry;
    int form;
    int vd;
    int vs2;
    int source1;
    bit [2:0] funct3;
    entry = operations[program_random.range(0, 21)];
    do
      form = program_random.range(0, 2);
    while (!(form == 0 && entry.has_vv || form == 1 && entry.has_vx || form == 2 && entry.has_vi));
    vd = random_group(model.lmul());
    vs2 = (last_written % model.lmul() == 0 && program_random.chance(50)) ? last_written : random_group(model.lmul());
    if (entry.funct6 == F_MV && !entry.multiply)
      vs2 = 0;
    case (form)
      0: begin
        funct3 = entry.multiply ? MVV : IVV;
        source1 = (last_written % model.lmul() == 0 && program_random.chance(30)) ? last_written : random_group(model.lmul());
      end
      1: begin
        funct3 = entry.multiply ? MVX : IVX;
        source1 = X_SCALAR;
      end
      default: begin
        funct3 = IVI;
        source1 = program_random.range(0, 31);
      end
    endcase
    arith(entry.funct6, funct3, vd, vs2, source1, program_random.next());
    last_written = vd;
  endtask

  task automatic random_program(input int count);
    int last_written;
    int choice;
    last_written = 0;
    for (int n = 0; n < count; n++) begin
      choice = program_random.range(0, 99);
      if (choice < 10)
        random_configuration();
      else if (choice < 24) begin
        random_unit_stride(0, last_written);
        last_written = int'(dispatch_queue[$][11:7]);
      end else if (choice < 34)
        random_unit_stride(1, last_written);
      else if (choice < 38) begin
        random_strided(0, last_written);
        last_written = int'(dispatch_queue[$][11:7]);
      end else if (choice < 41)
        random_strided(1, last_written);
      else
        random_arithmetic(last_written);
      if (program_random.chance(4))
        wait_idle();
      while (dispatch_queue.size() > 64)
        @(posedge port_clk);
    end
  endtask

  // Bounds of the workload at every lane width: 31.9 int8 MACs a cycle for each 64 bits of lane width, and 15
  // cycles from a load beat to the store beat of its result
  localparam real MACS_PER_64_BITS_MIN = 31.9;
  localparam int CHAIN_LATENCY_MAX = 15;

  // Runs
  task automatic test_workload();
    localparam int ITERATIONS = 16;
    localparam int ITERATION_BEATS = 8 * VLEN_BYTES / 32;
    localparam bit [31:0] SOURCE = DATA_BASE;
    localparam bit [31:0] DESTINATION = DATA_BASE + 32'h4000;
    int first;
    int window_beats;
    longint window_cycles;
    int latency;
    int chain_latency;
    int steady_worst;
    real macs_per_cycle;
    real macs_per_64_bits;

    start_run();
    initialize_registers();
    wait_idle();

    // Isolated chain at LMUL 1. A row's latency runs from the cycle its load beat is taken at ldr to the first
    // cycle its store beat shows on st_valid, and the figure is the worst of the eight rows.
    set_vl(SEW8, M1, 256);
    wait_idle();
    load_beat_cycles.delete();
    store_first_valid_cycles.delete();
    chain(1, 2, SOURCE + 32'h2000, DESTINATION + 32'h2000, 3);
    wait_idle();
    chain_latency = 0;
    for (int row = 0; row < 8; row++) begin
      latency = int'(store_first_valid_cycles[row] - load_beat_cycles[row]);
      $display("# chain row %0d: load beat taken in cycle %0d, store beat valid in cycle %0d, %0d cycles", row,
               load_beat_cycles[row], store_first_valid_cycles[row], latency);
      if (latency > chain_latency)
        chain_latency = latency;
    end

    // Sustained chain at LMUL 8 over two register sets, with disjoint source and destination buffers
    set_vl(SEW8, M8, 2048);
    wait_idle();
    load_beat_cycles.delete();
    store_first_valid_cycles.delete();
    store_accept_cycles.delete();
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      if (iteration % 2 == 0)
        chain(0, 8, SOURCE + (iteration % 4) * 2048, DESTINATION + (iteration % 4) * 2048, 3 + iteration);
      else
        chain(16, 24, SOURCE + (iteration % 4) * 2048, DESTINATION + (iteration % 4) * 2048, 3 + iteration);
    end
    wait_idle();

    // Store beats accepted per cycle between the first beats of iterations 4 and 12, 32 int8 results a beat
    first = 4 * ITERATION_BEATS;
    window_beats = 8 * ITERATION_BEATS;
    window_cycles = store_accept_cycles[first + window_beats] - store_accept_cycles[first];
    macs_per_cycle = 32.0 * real'(window_beats) / real'(window_cycles);
    macs_per_64_bits = macs_per_cycle * 64.0 / real'(LANE_WIDTH);
    steady_worst = 0;
    for (int beat = first; beat < first + window_beats; beat++) begin
      latency = int'(store_first_valid_cycles[beat] - load_beat_cycles[beat]);
      if (latency > steady_worst)
        steady_worst = latency;
    end
    $display("# steady state: %0d store beats in %0d cycles", window_beats, window_cycles);
    $display("# chain latency over the steady state: worst %0d cycles", steady_worst);

    if (macs_per_64_bits < MACS_PER_64_BITS_MIN)
      report_error($sformatf("%0.3f MACs a cycle at %0d-bit lanes are %0.3f for each 64 bits, below %0.1f", macs_per_cycle,
                             LANE_WIDTH, macs_per_64_bits, MACS_PER_64_BITS_MIN));
    if (chain_latency > CHAIN_LATENCY_MAX || steady_worst > CHAIN_LATENCY_MAX)
      report_error($sformatf("chain latency of %0d cycles isolated and %0d in the steady state, above %0d", chain_latency,
                             steady_worst, CHAIN_LATENCY_MAX));

    finish_test();
    $display("FIGURE lane_width %0d", LANE_WIDTH);
    $display("FIGURE macs_per_cycle %0.3f", macs_per_cycle);
    $display("FIGURE macs_per_cycle_per_64_bits %0.3f", macs_per_64_bits);
    $display("FIGURE chain_latency_aligned_cycles %0d", chain_latency);
  endtask

  task automatic test_random();
    tcm_latency = program_random.range(2, 6);
    request_stall_percent = 20;
    return_gap_percent = 25;
    store_stall_percent = 25;
    dispatch_gap_percent = 10;
    start_run();
    ahb_write(REG_LOAD_LEAD, program_random.range(1, 8));
    initialize_registers();
    random_program(900);
    finish_test();
  endtask

  task automatic test_review();
    start_run();
    initialize_registers();

    // Chains at LMUL 1 over all residues of the load and accumulator registers
    set_vl(SEW8, M1, 256);
    for (int load_residue = 0; load_residue < 4; load_residue++)
      for (int accumulator_residue = 0; accumulator_residue < 4; accumulator_residue++)
        chain(4 + load_residue, 8 + accumulator_residue, 32'h0100 * (load_residue + 1) + accumulator_residue,
              32'h4000 + 32'h0100 * (4 * load_residue + accumulator_residue), 5 + accumulator_residue);
    set_vl(SEW8, M2, 512);
    chain(2, 10, 32'h0040, 32'h5000, 7);
    chain(4, 14, 32'h0481, 32'h5200, 9);
    chain(6, 8, 32'h0902, 32'h5400, 11);
    chain(12, 18, 32'h0D83, 32'h5600, 13);
    set_vl(SEW8, M4, 1024);
    chain(4, 8, 32'h1000, 32'h5800, 3);
    chain(12, 20, 32'h1407, 32'h5C00, 5);
    chain(28, 0, 32'h1811, 32'h6000, 7);
    chain(16, 24, 32'h1C00, 32'h6400, 9);
    set_vl(SEW8, M8, 2048);
    chain(8, 16, 32'h0000, 32'h4000, 3);
    chain(24, 0, 32'h0803, 32'h4800, 5);
    chain(0, 24, 32'h1000, 32'h5000, 7);
    chain(16, 8, 32'h181F, 32'h5800, 9);
    wait_idle();
    check_state();

    // Writes at m2 and m8 read back at m1
    set_vl(SEW8, M2, 512);
    load(2, 32'h0103);
    set_vl(SEW8, M8, 2048);
    load(16, 32'h2000);
    set_vl(SEW32, M2, 128);
    arith(F_ADD, IVI, 6, 2, 7);
    set_vl(SEW8, M1, 256);
    store(3, 32'h6000);
    store(2, 32'h6100);
    store(7, 32'h6200);
    for (int register = 16; register < 24; register++)
      store(register, 32'h6300 + (register - 16) * 256);

    // Overlapping lines: the store after the load, and the load after the store
    set_vl(SEW8, M8, 2048);
    chain(0, 8, 32'h1000, 32'h1500, 3);
    store(8, 32'h1000);
    load(16, 32'h1700);
    store(24, 32'h2003);
    load(0, 32'h2401);
    set_vl(SEW8, M1, 256);
    store(8, 32'h3000);
    load(9, 32'h3000);
    store(9, 32'h3110);
    load(9, 32'h3108);
    wait_idle();
    check_state();

    // vl and SEW change between a load and its consumer
    set_vl(SEW8, M2, 300);
    load(8, 32'h0200);
    set_vl(SEW8, M1, 256);
    arith(F_ADD, IVI, 4, 9, 1);
    store(4, 32'h7000);
    set_vl(SEW8, M1, 100);
    load(1, 32'h0345);
    set_vl(SEW8, M1, 104);
    arith(F_MACC, MVX, 2, 1, X_SCALAR, 3);
    store(2, 32'h7100);
    set_vl(SEW8, M1, 64);
    load(3, 32'h0400);
    set_vl(SEW16, M1, 64);
    arith(F_ADD, IVV, 5, 3, 3);
    store(5, 32'h7200);
    set_vl(SEW32, M1, 64);
    load(10, 32'h0500);
    set_vl(SEW32, M1, 32);
    arith(F_XOR, IVX, 11, 10, X_SCALAR, 32'h5A5A_A5A5);
    store(11, 32'h7300);
    set_vl(SEW8, M1, 100);
    push(enc_vsetvli(5'd0, 5'd0, vtype_of(SEW16, M2)));
    arith(F_SUB, IVV, 12, 14, 16);
    store(12, 32'h7400);
    set_vl(SEW8, M8, 2000);
    push(enc_vsetvli(5'd0, 5'd0, vtype_of(SEW32, M1)));
    arith(F_MUL, MVX, 13, 14, X_SCALAR, 32'h0001_0003);
    store(13, 32'h7500);

    // vl = 0 has no effect
    push(enc_vsetivli(X_VL, 5'd0, 10'(vtype_of(SEW8, M1))));
    load(1, 32'h0600);
    arith(F_ADD, IVI, 1, 1, 3);
    store(1, 32'h7600);
    wait_idle();
    check_state();

    // Unchained vmacc.vv
    set_vl(SEW16, M2, 256);
    wait_idle();
    arith(F_MACC, MVV, 4, 6, 8);
    wait_idle();
    set_vl(SEW8, M8, 2048);
    wait_idle();
    arith(F_MACC, MVV, 0, 8, 16);
    wait_idle();

    // Strided loads at m8 and m8 chains after them
    set_vl(SEW32, M8, 512);
    load_strided(16, 32'h0100, 8);
    arith(F_MACC, MVX, 24, 16, X_SCALAR, 5);
    store(24, 32'h4000);
    set_vl(SEW8, M8, 300);
    load_strided(8, 32'h2000, 3);
    arith(F_MACC, MVX, 16, 8, X_SCALAR, 7);
    store(16, 32'h4800);

    // A strided load shortened by vl, then overwritten in part
    set_vl(SEW8, M1, 256);
    load_strided(8, 32'h0500, 5);
    set_vl(SEW8, M1, 4);
    arith(F_MV, IVI, 8, 0, 0);
    set_vl(SEW8, M1, 256);
    store(8, 32'h7700);
    wait_idle();
    check_state();

    // Store back-pressure on a chain
    store_stall_percent = 40;
    set_vl(SEW8, M8, 2048);
    chain(0, 8, 32'h0000, 32'h4000, 11);
    chain(16, 24, 32'h0800, 32'h4800, 13);
    set_vl(SEW16, M4, 1000);
    chain(4, 12, 32'h1001, 32'h5000, 17);
    wait_idle();
    store_stall_percent = 0;
    finish_test();
  endtask

  // Reset of the core alone, the fabric alone and both, in mid-traffic, with accesses right after each
  task automatic start_traffic();
    set_vl(SEW8, M8, 2048);
    for (int iteration = 0; iteration < 4; iteration++)
      chain(iteration % 2 == 0 ? 0 : 16, iteration % 2 == 0 ? 8 : 24, 32'h0800 * iteration, 32'h4000 + 32'h0800 * iteration, iteration);
  endtask

  // Resets held for the shortest length. The AHB access is driven before release, so that its address phase falls
  // in the first fabric cycle after it, and a core reset leaves a vsetvli waiting at dispatch for the first core
  // cycle.
  task automatic pulse_resets(input bit core, input bit fabric, input bit write, input bit [7:0] offset, input bit [31:0] write_data,
                              output bit [31:0] data, output bit error_response, output bit aborted);
    @(ahb_edge);
    #0.5;
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    if (core) begin
      forget_core_state();
      set_vl(SEW8, M1, 77);
    end
    fork
      begin
        #(reset_ns);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (15) @(ahb_edge);
        ahb_access(write, offset, write_data, data, error_response, aborted);
      end
    join
    settle_after_reset();
  endtask

  // The slave takes no transfer in the first two cycles after a fabric reset and shows OKAY
  task automatic check_ignored_write(input bit error_response, input bit aborted, input string which);
    if (aborted || error_response)
      report_error($sformatf("the write right after %s was not answered OKAY", which));
    ahb_check(REG_SCRATCH, 0);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error_response;
    bit aborted;
    int stores_before;
    tcm_latency = 3;
    return_gap_percent = 10;
    store_stall_percent = 10;
    start_run();
    ahb_write(REG_SCRATCH, 32'hA5A5_0001);
    initialize_registers();

    // Core reset alone: SCRATCH keeps its value and core registers answer ERROR
    start_traffic();
    wait_stores(70);
    @(ahb_edge);
    #2.3;
    core_rst_n = 1'b0;
    forget_core_state();
    repeat (3) @(ahb_edge);
    ahb_expect_error(0, REG_VL, 0, "VL during core reset");
    ahb_expect_error(1, REG_LOAD_LEAD, 3, "LOAD_LEAD during core reset");
    ahb_expect_error(0, REG_STATUS, 0, "STATUS during core reset");
    ahb_check(REG_SCRATCH, 32'hA5A5_0001);
    set_vl(SEW8, M1, 77);

    // Dispatch waits from the reset on, and the AHB read of VL starts in the first cycle after release
    fork
      begin
        @(ahb_edge);
        #0.5;
        core_rst_n = 1'b1;
      end
      ahb_access(0, REG_VL, 0, data, error_response, aborted);
    join
    if (!error_response && data != 0 && data != 77)
      report_error($sformatf("VL read right after the core reset gives %0d", data));
    settle_after_reset();
    wait_idle();
    ahb_check(REG_LOAD_LEAD, 5, 32'hF);
    check_state();
    initialize_registers();
    wait_idle();

    // Fabric reset alone at the shortest length: traffic goes on and the vector state is kept
    start_traffic();
    wait_stores(20);
    stores_before = store_accept_cycles.size();
    pulse_resets(0, 1, 1, REG_SCRATCH, 32'hDEAD_0001, data, error_response, aborted);
    if (store_accept_cycles.size() == stores_before)
      report_error("no store beat during the fabric reset");
    check_ignored_write(error_response, aborted, "the fabric reset");
    wait_idle();
    check_state();

    // Both resets together at the shortest length
    ahb_write(REG_SCRATCH, 32'h0000_5A5A);
    start_traffic();
    wait_stores(100);
    pulse_resets(1, 1, 1, REG_SCRATCH, 32'hDEAD_0002, data, error_response, aborted);
    check_ignored_write(error_response, aborted, "both resets");
    wait_idle();
    check_state();

    // Core reset alone at the shortest length
    ahb_write(REG_SCRATCH, 32'h0000_5A5A);
    initialize_registers();
    start_traffic();
    wait_stores(40);
    pulse_resets(1, 0, 0, REG_VL, 0, data, error_response, aborted);
    if (aborted || !error_response && data != 0 && data != 77)
      report_error($sformatf("VL read right after the core reset gives %0d", data));
    wait_idle();
    check_state();
    ahb_check(REG_SCRATCH, 32'h0000_5A5A);
    initialize_registers();
    start_traffic();
    finish_test();
  endtask

  // A reset in every cycle of an AHB access to a core register
  task automatic test_ahb_reset();
    bit [31:0] data;
    bit [31:0] lead;
    bit error_response;
    bit aborted;
    longint start;
    int length;
    bit core_hit;
    bit fabric_hit;
    bit write;
    start_run();
    set_vl(SEW8, M1, 77);
    wait_idle();

    start = cycle;
    ahb_read(REG_VL, data);
    length = int'(cycle - start);
    $display("# a VL read takes %0d core cycles", length);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < length + 6; offset++) begin
        core_hit = kind != 1;
        fabric_hit = kind != 0;
        write = offset % 2 == 1;
        @(ahb_edge);
        fork
          ahb_access(write, write ? REG_LOAD_LEAD : REG_VL, 3, data, error_response, aborted);
          begin
            @(ahb_edge);
            #(offset * core_period_ns + 0.9);
            if (core_hit)
              core_rst_n = 1'b0;
            if (fabric_hit)
              fabric_rst_n = 1'b0;
            if (core_hit)
              forget_core_state();
            #(reset_ns);
            core_rst_n = 1'b1;
            fabric_rst_n = 1'b1;
          end
        join
        // An access in flight takes effect completely or not at all
        if (!aborted && !error_response && !write && data != 77)
          report_error($sformatf("reset %0d at offset %0d: VL read answered OKAY with %0d", kind, offset, data));
        if (aborted && !fabric_hit)
          report_error($sformatf("reset %0d at offset %0d: the access was lost", kind, offset));
        if (!core_hit && !aborted && error_response)
          report_error($sformatf("reset %0d at offset %0d: ERROR with the core out of reset", kind, offset));
        settle_after_reset();

        // The next access completes, and LOAD_LEAD shows the write only where nothing undid it
        ahb_read(REG_LOAD_LEAD, lead);
        if ((!write || core_hit) && lead[3:0] != 5 || write && !core_hit && aborted && lead[3:0] != 3 && lead[3:0] != 5
            || write && !core_hit && !aborted && lead[3:0] != 3)
          report_error($sformatf("reset %0d at offset %0d: LOAD_LEAD reads %0d after a %s answered %s", kind, offset, lead[3:0],
                                 write ? "write" : "read", aborted ? "nothing" : error_response ? "ERROR" : "OKAY"));
        if (core_hit)
          set_vl(SEW8, M1, 77);
        wait_idle();
        ahb_write(REG_LOAD_LEAD, 5);
        ahb_check(REG_VL, 77);
      end
    initialize_registers();
    chain(1, 2, 32'h0100, 32'h4000, 3);
    finish_test();
  endtask

  // Read after write of every writable core register, with each value read twice. The handshake must not depend
  // on the ratio of the two clocks, so the later rounds run the bus at other periods.
  task automatic check_register_access();
    real bus_periods [4] = '{fabric_nominal_ns, 9.7, 24.3, 11.5};
    bit [31:0] value;
    bit [31:0] status;
    for (int round = 0; round < 4; round++) begin
      fabric_period_ns = bus_periods[round];
      for (int element = 0; element < 16; element++) begin
        value = bus_random.next();
        ahb_write(REG_MARCH0 + 8'(4 * element), value);
        ahb_check(REG_MARCH0 + 8'(4 * element), value & 32'hFFFF);
        ahb_check(REG_MARCH0 + 8'(4 * element), value & 32'hFFFF);
      end
      for (int element = 0; element < 16; element++)
        ahb_check(REG_MARCH0 + 8'(4 * element), 0, 32'hFFFF_0000);
      for (int lead = 1; lead <= 8; lead++) begin
        value = 32'(lead) | (bus_random.next() & 32'hFFFF_FFF0);
        ahb_write(REG_LOAD_LEAD, value);
        ahb_check(REG_LOAD_LEAD, 32'(lead));
        ahb_check(REG_LOAD_LEAD, 32'(lead));
      end
      for (int backgrounds = 0; backgrounds < 128; backgrounds += 37) begin
        ahb_write(REG_BIST_CTRL, 32'(backgrounds << 1));
        ahb_check(REG_BIST_CTRL, 32'(backgrounds << 1));
        ahb_check(REG_BIST_CTRL, 32'(backgrounds << 1));
      end

      // STATUS: reads leave the sticky flag, a write of 0 keeps it and a write of 1 clears it
      push(enc_arith(F_ADD, IVV, 4, 6, 8, 0));
      wait_idle();
      ahb_check(REG_STATUS, 32'h2, 32'h1F);
      ahb_write(REG_STATUS, 32'h0);
      ahb_check(REG_STATUS, 32'h2, 32'h1F);
      ahb_write(REG_STATUS, 32'h2);
      ahb_read(REG_STATUS, status);
      if (status[4:0] !== 5'h0)
        report_error($sformatf("STATUS reads %h after the illegal flag was cleared", status));
      model.illegal = 0;
    end
    fabric_period_ns = fabric_nominal_ns;
    ahb_write(REG_LOAD_LEAD, 5);
    ahb_check(REG_LOAD_LEAD, 5);
  endtask

  // The march takes BIST_CYCLES from the start at the lanes to done. The window allows for the start's way to the
  // lanes and for one STATUS poll with its handshake. A bank word is one 64-bit element group at every lane width,
  // so March C- makes 10 accesses a word on each of 7 backgrounds, and the controller adds 6 cycles.
  localparam int BANK_WORDS = 64;
  localparam int BACKGROUNDS = 7;
  localparam int BIST_CYCLES = BACKGROUNDS * 10 * BANK_WORDS + 6;

  task automatic check_bist_length(input longint elapsed, input int expected);
    $display("# BIST done seen %0d cycles after the start was written, %0d expected", elapsed, expected);
    if (elapsed < expected - 4 || elapsed > expected + 40)
      report_error($sformatf("the BIST took %0d cycles from the start to done, expected %0d", elapsed, expected));
  endtask

  task automatic check_bist_pass();
    bit [31:0] status;
    bit [31:0] data;
    ahb_read(REG_STATUS, status);
    if (status[11:8] !== 4'h0)
      report_error($sformatf("STATUS reads %h, a lane reports a BIST failure", status));
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(REG_BIST_FAIL0 + 8'(4 * lane), data);
      if (data[31] !== 1'b0)
        report_error($sformatf("BIST_FAIL%0d reads %h", lane, data));
    end
  endtask

  // March C- from the element table of the specification, on all seven backgrounds
  task automatic test_bist();
    bit [15:0] march [6] = '{16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000};
    bit [31:0] status;
    int polls;
    int accepted_before;
    longint started;
    start_run();
    check_register_access();
    for (int element = 0; element < 6; element++)
      ahb_write(REG_MARCH0 + 8'(4 * element), {16'h0, march[element]});
    for (int element = 0; element < 6; element++)
      ahb_check(REG_MARCH0 + 8'(4 * element), {16'h0, march[element]}, 32'hFFFF);

    // Refused while the unit is busy: a load held back by the memory keeps it busy
    set_vl(SEW8, M1, 256);
    wait_idle();
    request_stall_percent = 100;
    load(1, 32'h0000);
    wait_core(20);
    ahb_expect_error(1, REG_BIST_CTRL, 32'hFF, "BIST start while the unit is busy");
    request_stall_percent = 0;
    wait_idle();

    // Run it, and hold an instruction at dispatch meanwhile
    ahb_write(REG_BIST_CTRL, 32'hFF);
    started = cycle;
    accepted_before = accepted;
    set_vl(SEW8, M1, 128);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1)
      report_error($sformatf("STATUS reads %h just after the BIST start", status));
    ahb_check(REG_BIST_CTRL, 32'hFE, 32'hFF);
    ahb_expect_error(1, REG_BIST_CTRL, 32'hFF, "BIST_CTRL while the BIST runs");
    ahb_expect_error(1, REG_MARCH0 + 8'd4, 32'h1234, "MARCH1 while the BIST runs");
    polls = 0;
    do begin
      bit taken;
      taken = accepted != accepted_before;
      ahb_read(REG_STATUS, status);
      if (taken && status[STATUS_BIST_BUSY])
        report_error("an instruction was taken while the BIST runs");
      polls++;
      if (polls > 2000)
        stop_run("the BIST never finishes");
    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
    $display("# BIST finished after about %0d STATUS polls", polls);
    check_bist_length(cycle - started, BIST_CYCLES);
    check_bist_pass();
    ahb_check(REG_MARCH0 + 8'd4, 32'h1018, 32'hFFFF);

    // bist_done clears by writing 1
    wait_idle();
    ahb_write(REG_STATUS, 32'h10);
    ahb_check(REG_STATUS, 32'h0, 32'h1F);

    // A short march whose last write is the inverse of background 0 leaves every register byte at 0xFF, which
    // shows a lane that ends its algorithm early
    ahb_write(REG_MARCH0, 32'h0002);
    ahb_write(REG_MARCH0 + 8'd4, 32'h1018);
    ahb_write(REG_MARCH0 + 8'd8, 32'h8001);
    ahb_write(REG_BIST_CTRL, 32'h03);
    started = cycle;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 200)
        stop_run("the short march never finishes");
    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
    check_bist_length(cycle - started, 4 * BANK_WORDS + 6);
    check_bist_pass();
    for (int register = 0; register < 32; register++)
      for (int b = 0; b < VLEN_BYTES; b++)
        model.vreg[register][b] = 8'hFF;
    dump_registers();
    wait_idle();
    check_memory();

    // The register file is the array under test, so it is written again. Functional reads of the banks must not
    // reach the compare of the idle controllers, whose last element is a read.
    initialize_registers();
    chain(3, 5, 32'h0200, 32'h4000, 9);
    finish_test();
    check_bist_pass();

    // A core reset in the middle of a march clears the controllers, so the banks take functional traffic at once
    for (int element = 0; element < 6; element++)
      ahb_write(REG_MARCH0 + 8'(4 * element), {16'h0, march[element]});
    ahb_write(REG_BIST_CTRL, 32'hFF);
    wait_core(1000);
    core_rst_n = 1'b0;
    forget_core_state();
    #(reset_ns);
    core_rst_n = 1'b1;
    settle_after_reset();
    check_reset_values();
    initialize_registers();
    chain(3, 5, 32'h0200, 32'h4000, 9);
    finish_test();
    check_bist_ctrl_dispatch();
    check_fail_records();
  endtask

  // Dispatch on the idle unit closes for exactly the cycle in which a write of BIST_CTRL is checked, and never
  // for a read of it
  task automatic check_bist_ctrl_dispatch();
    bit [31:0] unused;
    wait_idle();
    wait_core(10);
    disp_ready_low = 0;
    for (int k = 0; k < 4; k++)
      ahb_read(REG_BIST_CTRL, unused);
    wait_core(10);
    if (disp_ready_low != 0)
      report_error($sformatf("disp_ready low for %0d cycles over four reads of BIST_CTRL on the idle unit, 0 expected",
                             disp_ready_low));
    disp_ready_low = 0;
    ahb_write(REG_BIST_CTRL, 32'hFE);
    wait_core(10);
    if (disp_ready_low != 1)
      report_error($sformatf("disp_ready low for %0d cycles over a write of BIST_CTRL without start, 1 expected",
                             disp_ready_low));
  endtask

  // A march that writes background 0 and then reads its inverse fails every bank at its first read, so each
  // lane records address 0 of element 1 on background 0. The banks are left holding the background, and the
  // run ends here.
  task automatic check_fail_records();
    bit [31:0] status;
    bit [31:0] record;
    int polls;
    ahb_write(REG_MARCH0, 32'h0002);
    ahb_write(REG_MARCH0 + 8'd4, 32'h8001);
    ahb_write(REG_BIST_CTRL, 32'h03);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 200)
        stop_run("the failing march never finishes");
    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
    if (status[11:8] !== 4'hF)
      report_error($sformatf("STATUS reads %h after a march that fails in every lane", status));
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(REG_BIST_FAIL0 + 8'(4 * lane), record);
      if (record !== 32'h8000_1000)
        report_error($sformatf("BIST_FAIL%0d reads %h after a march that fails at its first read, 80001000 expected",
                               lane, record));
    end
  endtask

  // March table across resets
  // A core reset sets the read-back copy to March C- and then writes it to the lanes, whose own tables have no
  // reset. Core-domain accesses wait until that push has ended, 32 core cycles after the core domain leaves
  // reset. The bench's own tables have other lengths, so the length of a march on one background tells which
  // table the lanes ran.
  typedef bit [15:0] march_table_t [16];
  typedef enum int {RESET_CORE, RESET_BOTH, RESET_FABRIC} reset_kind_t;

  localparam int PUSH_CYCLES = 32;
  localparam int LAST_PUSH_EDGE = 24;
  localparam int WRITE_OFFSETS = 24;
  localparam int MARCH_RESET_CYCLE = 200;
  localparam int FIRST_ACCESS_EDGES = 5;

  // Release 1.2 answers ERROR to an address phase up to the fourth fabric edge after the core reset, while the
  // release reaches the fabric side. The table push keeps that, so ERROR from the fifth edge on is a fault.
  localparam int ERROR_EDGES = 4;

  localparam march_table_t MARCH_C_MINUS = '{16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000, 16'h0000,
      16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};

  // w1, down (r1, w0), up (r0, w1, r1), then words that no run reads. Every word differs from March C-'s, and a
  // march that mixes the two fails.
  localparam march_table_t SHORT_MARCH = '{16'h0003, 16'h5011, 16'hA058, 16'h3C03, 16'h3C04, 16'h3C05, 16'h3C06,
      16'h3C07, 16'h3C08, 16'h3C09, 16'h3C0A, 16'h3C0B, 16'h3C0C, 16'h3C0D, 16'h3C0E, 16'h3C0F};

  // Sixteen elements of a write and a read, in both orders and polarities
  localparam march_table_t LONG_MARCH = '{16'h1002, 16'h100B, 16'h5002, 16'h500B, 16'h1002, 16'h100B, 16'h5002,
      16'h500B, 16'h1002, 16'h100B, 16'h5002, 16'h500B, 16'h1002, 16'h100B, 16'h5002, 16'hD00B};

  // Element 2 as written during a reset: down (r1, w0, r0) or up (r1, w0), either one the last element
  localparam int WRITTEN_ELEMENT = 2;
  localparam bit [15:0] END_DOWN = 16'hE011;
  localparam bit [15:0] END_UP = 16'h9011;

  int march_runs = 0;
  int last_error_edge = -1;
  longint earliest_answer = -1;

  function automatic string reset_name(reset_kind_t kind);
    return kind == RESET_CORE ? "the core reset" : kind == RESET_BOTH ? "both resets" : "the fabric reset";
  endfunction

  function automatic int march_operations(march_table_t words);
    int operations;
    operations = 0;
    foreach (words[k]) begin
      operations += int'(words[k][13:12]) + 1;
      if (words[k][15])
        break;
    end
    return operations;
  endfunction

  // On good memory a march passes when each read follows a write of its own polarity
  function automatic bit march_passes(march_table_t words);
    int written;
    bit [2:0] operation;
    written = -1;
    foreach (words[k]) begin
      for (int step = 0; step <= int'(words[k][13:12]); step++) begin
        operation = words[k][3 * step +: 3];
        if (operation[2:1] == 2'b01)
          written = int'(operation[0]);
        else if (operation[2:1] == 2'b00 && written != int'(operation[0]))
          return 0;
      end
      if (words[k][15])
        break;
    end
    return 1;
  endfunction

  function automatic string table_text(march_table_t words);
    string text;
    text = "";
    foreach (words[k])
      text = {text, $sformatf(" %h", words[k])};
    return text;
  endfunction

  function automatic bit same_table(march_table_t left, march_table_t right);
    foreach (left[k])
      if (left[k] !== right[k])
        return 0;
    return 1;
  endfunction

  task automatic write_march_table(input march_table_t words);
    for (int k = 0; k < 16; k++)
      ahb_write(REG_MARCH0 + 8'(4 * k), {16'h0, words[k]});
  endtask

  task automatic read_march_table(output march_table_t words);
    bit [31:0] data;
    bit error_response;
    bit aborted;
    for (int k = 0; k < 16; k++) begin
      ahb_access(0, REG_MARCH0 + 8'(4 * k), 0, data, error_response, aborted);
      if (error_response || aborted)
        report_error($sformatf("AHB read of MARCH%0d answered ERROR", k));
      else if (data[31:16] !== 16'h0)
        report_error($sformatf("MARCH%0d reads %h, with bits above 15 set", k, data));
      words[k] = data[15:0];
    end
  endtask

  task automatic assert_resets(input reset_kind_t kind);
    if (kind != RESET_FABRIC)
      core_rst_n = 1'b0;
    if (kind != RESET_CORE)
      fabric_rst_n = 1'b0;
    if (kind != RESET_FABRIC)
      forget_core_state();
  endtask

  // The window is that of check_bist_length
  task automatic check_march_length(input string after, input longint elapsed, input march_table_t words, input string source);
    int expected;
    expected = march_operations(words) * BANK_WORDS + 6;
    if (elapsed < expected - 4 || elapsed > expected + 40)
      report_error($sformatf("march table read-back miss after %s: the lanes ran a march of %0d cycles, %s takes %0d",
                             after, elapsed, source, expected));
  endtask

  task automatic wait_march(input string after, input longint started);
    bit [31:0] status;
    do begin
      ahb_read(REG_STATUS, status);
      if (cycle - started > 64 * BANK_WORDS + 200)
        stop_run($sformatf("the march after %s never finishes", after));
    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
  endtask

  // The lanes' table on one background, each run on the next one
  task automatic run_march(input string after, input march_table_t words);
    longint started;
    wait_idle();
    ahb_write(REG_BIST_CTRL, 32'(2 << (march_runs % BACKGROUNDS)) | 32'h1);
    started = cycle;
    march_runs++;
    wait_march(after, started);
    check_march_length(after, cycle - started, words, "the table read back");
    if (march_passes(words))
      check_bist_pass();
  endtask

  // Every word read back, against the table that the resets leave or, where a write was in flight, that table
  // with the write. The lanes must then run what was read, without a write of the table in between.
  task automatic check_march_table(input string after, input march_table_t expected, input march_table_t other,
                                   input bit other_allowed);
    march_table_t words;
    read_march_table(words);
    if (!same_table(words, expected) && !(other_allowed && same_table(words, other)))
      report_error($sformatf("march table read-back miss after %s: MARCH0..15 read%s, expected%s%s", after,
                             table_text(words), table_text(expected), other_allowed ? {" or", table_text(other)} : ""));
    run_march(after, words);
  endtask

  task automatic check_left_table(input string after, input march_table_t expected);
    check_march_table(after, expected, expected, 0);
  endtask

  // Shortest resets, asserted half a nanosecond after a fabric edge, and the first access to MARCH2 after them.
  // Its address phase comes at fabric edge `edges` + 1 after the release. A core-domain access must then either
  // get ERROR, while the core domain can still be in reset, or wait for the end of the push and complete.
  task automatic pulse_with_access(input reset_kind_t kind, input int edges, input bit write, input bit [15:0] value,
                                   input march_table_t left, output bit written);
    bit [31:0] data;
    bit error_response;
    bit aborted;
    longint released;
    string what;
    released = 0;
    @(ahb_edge);
    #0.5;
    assert_resets(kind);
    fork
      begin
        #(reset_ns);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        released = cycle;
      end
      begin
        repeat (15 + edges) @(ahb_edge);
        ahb_access(write, REG_MARCH0 + 8'(4 * WRITTEN_ELEMENT), {16'h0, value}, data, error_response, aborted);
      end
    join
    what = $sformatf("%s of MARCH%0d at fabric edge %0d after %s", write ? "write" : "read", WRITTEN_ELEMENT, edges + 1,
                     reset_name(kind));
    written = write && !error_response && !aborted;
    if (error_response && edges > last_error_edge)
      last_error_edge = edges;
    if (!error_response && !aborted && kind != RESET_FABRIC && (earliest_answer < 0 || cycle - released < earliest_answer))
      earliest_answer = cycle - released;

    if (aborted)
      report_error($sformatf("the %s was never answered", what));
    else if (error_response && edges >= ERROR_EDGES)
      report_error($sformatf("the %s was answered ERROR with the core domain out of reset", what));
    else if (!error_response && kind != RESET_FABRIC && cycle - released < PUSH_CYCLES)
      report_error($sformatf("the %s was answered %0d core cycles after the release, before the table push had ended", what,
                             cycle - released));
    else if (!error_response && !write && data !== {16'h0, left[WRITTEN_ELEMENT]})
      report_error($sformatf("march table read-back miss: the %s gives %h, expected %h", what, data, left[WRITTEN_ELEMENT]));
  endtask

  function automatic march_table_t with_element(march_table_t words, bit [15:0] value, int element = WRITTEN_ELEMENT);
    march_table_t changed;
    changed = words;
    changed[element] = value;
    return changed;
  endfunction

  // March C- with its last element turned into a plain r0 runs on through words 6 to 15, which the push has
  // cleared to r0 elements as well. That takes 20 operations and passes, where a stale word of the lanes
  // would change the length or fail.
  task automatic check_pushed_tail(input string after);
    ahb_write(REG_MARCH0 + 8'd20, 32'h0000);
    check_left_table({after, ", with MARCH5 cleared"}, with_element(MARCH_C_MINUS, 16'h0000, 5));
  endtask

  // Resets in mid-traffic, with the first access in the push
  task automatic reset_in_traffic(input reset_kind_t kind, input march_table_t written);
    march_table_t left;
    bit unused;
    string after;
    after = $sformatf("%s in mid-traffic", reset_name(kind));
    left = kind == RESET_FABRIC ? written : MARCH_C_MINUS;
    write_march_table(written);
    initialize_registers();
    start_traffic();
    wait_stores(40);
    pulse_with_access(kind, FIRST_ACCESS_EDGES, 0, 16'h0, left, unused);
    wait_idle();
    if (kind == RESET_FABRIC) begin
      check_memory();
      check_state();
    end
    check_left_table(after, left);
    if (kind != RESET_FABRIC)
      check_pushed_tail(after);
  endtask

  // Resets in a march. The fabric reset alone leaves the march running, and a table write is still refused.
  task automatic reset_in_march(input reset_kind_t kind, input march_table_t written);
    march_table_t left;
    longint started;
    bit unused;
    string after;
    after = $sformatf("%s in a march", reset_name(kind));
    left = kind == RESET_FABRIC ? written : MARCH_C_MINUS;
    write_march_table(written);
    wait_idle();
    ahb_write(REG_BIST_CTRL, 32'h03);
    started = cycle;
    wait_core(MARCH_RESET_CYCLE);
    pulse_with_access(kind, FIRST_ACCESS_EDGES, 0, 16'h0, left, unused);
    if (kind == RESET_FABRIC) begin
      ahb_expect_error(1, REG_MARCH0 + 8'd4, 32'h1234, "MARCH1 in a march, after a fabric reset");
      wait_march(after, started);
      check_march_length(after, cycle - started, written, "the table written");
      check_bist_pass();
    end
    check_left_table(after, left);
  endtask

  // A reset in every cycle of a write of element 2, which takes effect completely or not at all. An ERROR
  // response means that it did not, and with the core domain out of reset the write completes.
  task automatic resets_in_table_write(input reset_kind_t kind, input march_table_t written);
    march_table_t current;
    march_table_t left;
    march_table_t words;
    bit [15:0] value;
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    bit allowed;
    int landed;
    string after;
    write_march_table(written);
    landed = 0;
    current = written;
    for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
      after = $sformatf("%s %0d core cycles into a write of MARCH%0d", reset_name(kind), offset, WRITTEN_ELEMENT);
      left = kind == RESET_FABRIC ? current : MARCH_C_MINUS;
      value = left[WRITTEN_ELEMENT] == END_DOWN ? END_UP : END_DOWN;
      @(ahb_edge);
      fork
        ahb_access(1, REG_MARCH0 + 8'(4 * WRITTEN_ELEMENT), {16'h0, value}, unused, error_response, aborted);
        begin
          @(ahb_edge);
          #(offset * core_period_ns + 0.9);
          assert_resets(kind);
          #(reset_ns);
          core_rst_n = 1'b1;
          fabric_rst_n = 1'b1;
        end
      join
      if (aborted && kind == RESET_CORE)
        report_error($sformatf("the write was lost in %s", after));
      if (error_response && !aborted && kind == RESET_FABRIC)
        report_error($sformatf("the write was answered ERROR in %s", after));
      settle_after_reset();

      read_march_table(words);
      allowed = same_table(words, left) && (error_response || aborted || kind != RESET_FABRIC)
                || same_table(words, with_element(left, value)) && !error_response;
      if (!allowed)
        report_error($sformatf("march table read-back miss after %s answered %s: MARCH0..15 read%s, expected%s or%s", after,
                               aborted ? "nothing" : error_response ? "ERROR" : "OKAY", table_text(words), table_text(left),
                               table_text(with_element(left, value))));
      run_march(after, words);
      landed += same_table(words, left) ? 0 : 1;
      current = words;
    end
    $display("# writes of MARCH%0d with %s in %0d core cycles of them: %0d took effect", WRITTEN_ELEMENT, reset_name(kind),
             WRITE_OFFSETS, landed);
  endtask

  task automatic test_march_resets();
    march_table_t written;
    start_run();
    check_left_table("power-up", MARCH_C_MINUS);
    check_pushed_tail("power-up");
    for (int kind = RESET_CORE; kind <= RESET_FABRIC; kind++) begin
      written = kind == RESET_FABRIC ? LONG_MARCH : SHORT_MARCH;
      reset_in_traffic(reset_kind_t'(kind), written);
      reset_in_march(reset_kind_t'(kind), written);
      resets_in_table_write(reset_kind_t'(kind), written);
    end
    initialize_registers();
    chain(3, 5, 32'h0200, 32'h4000, 9);
    finish_test();
  endtask

  // The first access after a core reset, alone and with the fabric reset, in every fabric cycle from the release to
  // past the end of the push. Writes then show in the lanes' march. The fabric side takes no transfer in the first
  // two cycles after its own reset, so with both resets the sweep starts at the third.
  task automatic test_push_window();
    bit written;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      last_error_edge = -1;
      earliest_answer = -1;
      for (int edges = kind == RESET_BOTH ? 2 : 0; edges <= LAST_PUSH_EDGE; edges++)
        for (int write = 0; write < 2; write++) begin
          pulse_with_access(reset_kind_t'(kind), edges, write[0], END_DOWN, MARCH_C_MINUS, written);
          if (write)
            check_march_table($sformatf("a write at fabric edge %0d after %s", edges + 1, reset_name(reset_kind_t'(kind))),
                              written ? with_element(MARCH_C_MINUS, END_DOWN) : MARCH_C_MINUS, MARCH_C_MINUS, 0);
        end
      $display("# first access after %s: ERROR up to fabric edge %0d, OKAY %0d core cycles after the release at the earliest",
               reset_name(reset_kind_t'(kind)), last_error_edge + 1, earliest_answer);
    end

    // A core reset in the push of another
    for (int delay = 4; delay < PUSH_CYCLES; delay += 13) begin
      write_march_table(SHORT_MARCH);
      core_rst_n = 1'b0;
      forget_core_state();
      #(reset_ns);
      core_rst_n = 1'b1;
      wait_core(delay);
      core_rst_n = 1'b0;
      forget_core_state();
      #(reset_ns);
      core_rst_n = 1'b1;
      settle_after_reset();
      check_left_table($sformatf("a core reset %0d cycles into the push of another", delay), MARCH_C_MINUS);
    end
    initialize_registers();
    chain(1, 2, 32'h0100, 32'h4000, 3);
    finish_test();
  endtask

  // Dropped instructions set a sticky flag and change nothing else
  task automatic expect_dropped(input bit [31:0] instruction, input bit [31:0] rs1_value, input bit [31:0] rs2_value,
                                input int flag, input string what);
    bit [31:0] status;
    push(instruction, rs1_value, rs2_value);
    if (flag == STATUS_ILLEGAL && !model.illegal || flag == STATUS_MISALIGNED && !model.misaligned)
      stop_run($sformatf("the model does not drop %s", what));
    wait_idle();
    ahb_read(REG_STATUS, status);
    if (status[flag] !== 1'b1 || status[flag == STATUS_ILLEGAL ? STATUS_MISALIGNED : STATUS_ILLEGAL] !== 1'b0)
      report_error($sformatf("%s: STATUS reads %h", what, status));
    ahb_check(REG_VL, model.vl);
    ahb_check(REG_VTYPE, model.vtype_value());
    ahb_write(REG_STATUS, 32'(1 << flag));
    model.illegal = 0;
    model.misaligned = 0;
    ahb_check(REG_STATUS, 0, 32'h7);
  endtask

  task automatic test_illegal();
    start_run();
    initialize_registers();
    set_vl(SEW8, M2, 400);
    wait_idle();

    // Masked forms
    expect_dropped(enc_arith(F_ADD, IVV, 4, 6, 8, 0), 0, 0, STATUS_ILLEGAL, "masked vadd.vv");
    expect_dropped(enc_arith(F_MACC, MVX, 4, 6, X_SCALAR, 0), 7, 0, STATUS_ILLEGAL, "masked vmacc.vx");
    expect_dropped(enc_arith(F_MV, IVI, 4, 0, 3, 0), 0, 0, STATUS_ILLEGAL, "vmerge.vim");
    expect_dropped(enc_memory(0, 8, 2'b00, 4, 0, 0), 32'h0100, 0, STATUS_ILLEGAL, "masked vle8");
    expect_dropped(enc_memory(1, 8, 2'b10, 4, X_STRIDE, 0), 32'h0100, 2, STATUS_ILLEGAL, "masked vsse8");

    // Unsupported vtype
    expect_dropped(enc_vsetvli(X_VL, X_AVL, vtype_of(3, M1)), 10, 0, STATUS_ILLEGAL, "SEW 64");
    expect_dropped(enc_vsetvli(X_VL, X_AVL, vtype_of(SEW8, 5)), 10, 0, STATUS_ILLEGAL, "LMUL 1/8");
    expect_dropped(enc_vsetvli(X_VL, X_AVL, vtype_of(SEW16, 7)), 10, 0, STATUS_ILLEGAL, "LMUL 1/2");
    expect_dropped(enc_vsetvli(X_VL, X_AVL, vtype_of(SEW8, 4)), 10, 0, STATUS_ILLEGAL, "reserved LMUL");
    expect_dropped(enc_vsetvli(X_VL, X_AVL, vtype_of(5, M1)), 10, 0, STATUS_ILLEGAL, "reserved SEW");
    expect_dropped(enc_vsetvli(X_VL, X_AVL, 11'h100 | vtype_of(SEW8, M1)), 10, 0, STATUS_ILLEGAL, "reserved vtype bit");
    expect_dropped(enc_vsetivli(X_VL, 5'd9, 10'(vtype_of(3, M2))), 0, 0, STATUS_ILLEGAL, "vsetivli SEW 64");
    expect_dropped(enc_vsetvl(X_VL, X_AVL, X_VTYPE), 10, 32'h8000_0000, STATUS_ILLEGAL, "vsetvl with vill");
    expect_dropped(enc_vsetvl(X_VL, X_AVL, X_VTYPE), 10, 32'h0000_1000, STATUS_ILLEGAL, "vsetvl with a reserved bit");

    // EEW other than SEW
    expect_dropped(enc_memory(0, 16, 2'b00, 4, 0), 32'h0100, 0, STATUS_ILLEGAL, "vle16 at SEW 8");
    expect_dropped(enc_memory(1, 32, 2'b00, 4, 0), 32'h0100, 0, STATUS_ILLEGAL, "vse32 at SEW 8");
    expect_dropped(enc_memory(0, 16, 2'b10, 4, X_STRIDE), 32'h0100, 4, STATUS_ILLEGAL, "vlse16 at SEW 8");
    expect_dropped(enc_memory(0, 64, 2'b00, 4, 0), 32'h0100, 0, STATUS_ILLEGAL, "vle64");

    // Register groups not aligned to LMUL 2
    expect_dropped(enc_arith(F_ADD, IVV, 5, 6, 8), 0, 0, STATUS_ILLEGAL, "vd v5 at m2");
    expect_dropped(enc_arith(F_ADD, IVV, 4, 7, 8), 0, 0, STATUS_ILLEGAL, "vs2 v7 at m2");
    expect_dropped(enc_arith(F_MACC, MVV, 4, 6, 9), 0, 0, STATUS_ILLEGAL, "vs1 v9 at m2");
    expect_dropped(enc_memory(0, 8, 2'b00, 3, 0), 32'h0100, 0, STATUS_ILLEGAL, "vle8 v3 at m2");
    expect_dropped(enc_memory(1, 8, 2'b10, 1, X_STRIDE), 32'h0100, 1, STATUS_ILLEGAL, "vsse8 v1 at m2");
    set_vl(SEW16, M8, 100);
    wait_idle();
    expect_dropped(enc_arith(F_MACC, MVX, 8, 4, X_SCALAR), 3, 0, STATUS_ILLEGAL, "vs2 v4 at m8");
    expect_dropped(enc_memory(0, 16, 2'b00, 12, 0), 32'h0100, 0, STATUS_ILLEGAL, "vle16 v12 at m8");

    // Strided accesses off the element size
    set_vl(SEW32, M1, 20);
    wait_idle();
    expect_dropped(enc_memory(0, 32, 2'b10, 4, X_STRIDE), 32'h0102, 8, STATUS_MISALIGNED, "vlse32 from 0x102");
    expect_dropped(enc_memory(0, 32, 2'b10, 4, X_STRIDE), 32'h0100, 6, STATUS_MISALIGNED, "vlse32 with stride 6");
    expect_dropped(enc_memory(1, 32, 2'b10, 4, X_STRIDE), 32'h0101, 4, STATUS_MISALIGNED, "vsse32 to 0x101");
    set_vl(SEW16, M1, 20);
    wait_idle();
    expect_dropped(enc_memory(1, 16, 2'b10, 4, X_STRIDE), 32'h0100, 32'hFFFF_FFFD, STATUS_MISALIGNED, "vsse16 with stride -3");

    // Encodings outside the supported set
    expect_dropped(32'h0000_0013, 0, 0, STATUS_ILLEGAL, "a scalar addi");
    expect_dropped(enc_arith(6'b100000, MVV, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vdivu.vv");
    expect_dropped(enc_arith(6'b000000, MVV, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vredsum.vs");
    expect_dropped(enc_arith(6'b110001, MVV, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vwadd.vv");
    expect_dropped(enc_arith(6'b010000, IVV, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vadc.vvm");
    expect_dropped(enc_arith(6'b000000, 3'b001, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vfadd.vv");
    expect_dropped(enc_arith(F_SUB, IVI, 4, 6, 1), 0, 0, STATUS_ILLEGAL, "vsub.vi");
    expect_dropped(enc_arith(F_MIN, IVI, 4, 6, 1), 0, 0, STATUS_ILLEGAL, "vmin.vi");
    expect_dropped(enc_arith(F_RSUB, IVV, 4, 6, 8), 0, 0, STATUS_ILLEGAL, "vrsub.vv");
    expect_dropped(enc_arith(F_MV, IVV, 4, 2, 8), 0, 0, STATUS_ILLEGAL, "vmv.v.v with vs2 set");
    expect_dropped(enc_memory(0, 16, 2'b01, 4, 5'd6), 32'h0100, 0, STATUS_ILLEGAL, "vluxei16");
    expect_dropped(enc_memory(1, 16, 2'b11, 4, 5'd6), 32'h0100, 0, STATUS_ILLEGAL, "vsoxei16");
    expect_dropped(enc_memory(0, 16, 2'b00, 4, 5'b01000), 32'h0100, 0, STATUS_ILLEGAL, "vl1re16");
    expect_dropped(enc_memory(0, 16, 2'b00, 4, 5'b10000), 32'h0100, 0, STATUS_ILLEGAL, "vle16ff");
    expect_dropped(enc_memory(0, 16, 2'b00, 4, 0, 1, 4'b0010), 32'h0100, 0, STATUS_ILLEGAL, "vlseg2e16");
    expect_dropped(enc_memory(0, 16, 2'b00, 4, 0, 1, 4'b0001), 32'h0100, 0, STATUS_ILLEGAL, "mew set");
    expect_dropped({7'b1010000, 5'd12, X_AVL, 3'b111, X_VL, 7'h57}, 10, 0, STATUS_ILLEGAL, "reserved OPCFG");

    // AHB accesses that answer ERROR and change nothing
    ahb_expect_error(0, 8'h1C, 0, "unmapped 0x1C");
    ahb_expect_error(0, 8'h84, 0, "unmapped 0x84");
    ahb_expect_error(1, REG_ID, 32'h1, "write of ID");
    ahb_expect_error(1, REG_VL, 32'h1, "write of VL");
    ahb_expect_error(1, REG_RETIRED, 32'h1, "write of RETIRED");
    ahb_expect_error(1, REG_LOAD_LEAD, 32'h0, "LOAD_LEAD of 0");
    ahb_expect_error(1, REG_LOAD_LEAD, 32'h9, "LOAD_LEAD of 9");
    ahb_expect_error(0, 8'h82, 0, "address off a word");
    ahb_next_size = 3'd1;
    ahb_expect_error(0, REG_SCRATCH, 0, "halfword read");
    ahb_next_size = 3'd0;
    ahb_expect_error(1, REG_SCRATCH, 32'hFF, "byte write");
    ahb_check(REG_LOAD_LEAD, 5, 32'hF);
    ahb_check(REG_SCRATCH, 0);
    ahb_check(REG_VL, model.vl);

    // Both flags at once, then a legal program
    set_vl(SEW16, M1, 20);
    push(enc_arith(F_ADD, IVV, 4, 6, 8, 0));
    push(enc_memory(0, 16, 2'b10, 4, X_STRIDE), 32'h0101, 2);
    wait_idle();
    check_state();
    ahb_write(REG_STATUS, 32'h6);
    model.illegal = 0;
    model.misaligned = 0;
    chain(4, 6, 32'h0300, 32'h4000, 3);
    finish_test();
  endtask

  // Counterexamples of the protocol models, as directed programs
  task automatic test_models();
    bit [7:0] scalar;
    start_run();
    initialize_registers();
    wait_idle();

    // A store behind a load of a common line, with one beat requested ahead (first-review line rule, load first)
    ahb_write(REG_LOAD_LEAD, 1);
    set_vl(SEW8, M1, 192);
    load(8, 32'h1000);
    arith(F_MACC, MVX, 16, 8, 5, 32'h0000_0007);
    store(16, 32'h10A0);
    wait_idle();
    check_state();

    // A load behind a store of a common line (store first), at the shortest and the default lead
    for (int lead = 1; lead <= 5; lead += 4) begin
      ahb_write(REG_LOAD_LEAD, 32'(lead));
      set_vl(SEW8, M1, 64);
      store(4 + lead, 32'h1000 + 32'h100 * lead);
      load(8, 32'h1020 + 32'h100 * lead);
      for (int b = 0; b < 32; b++)
        if (model.vreg[8][b] != model.vreg[4 + lead][32 + b])
          stop_run("the model does not load the stored bytes");
      store(8, 32'h1400 + 32'h100 * lead);
      wait_idle();
    end
    check_state();

    // Store rows issued while st_ready is low, more of them than the frozen store stages hold
    for (int vl = 96; vl <= 2048; vl *= 4) begin
      set_vl(SEW8, vl > 256 ? M8 : M1, vl);
      wait_idle();
      store_stall_percent = 100;
      chain(0, 8, 32'h4000, 32'h5000, 3);
      wait_core(300 * GROUP_CYCLES);
      store_stall_percent = 0;
      wait_idle();
    end
    check_state();

    // A .vv form of more than 8 rows writes late, clear of its own vs1 reads
    set_vl(SEW8, M2, 320);
    arith(F_MACC, MVV, 0, 2, 2);
    store(0, 32'h2400);
    wait_idle();

    // A consumer at a smaller vl and another register of the load's group, which must wait for the landing
    scalar = 8'h5B;
    set_vl(SEW8, M2, 384);
    load(0, 32'h3000);
    set_vl(SEW8, M1, 256);
    arith(F_ADD, IVX, 2, 1, 6, 32'(scalar));
    store(2, 32'h3400);
    for (int b = 0; b < 256; b++)
      if (model.vreg[2][b] != 8'(model.vreg[1][b] + scalar))
        stop_run("the model does not add the scalar to v1");
    wait_idle();

    // A write behind a strided load of the same register lands after it
    set_vl(SEW8, M1, 64);
    load_strided(1, 32'h0500, 3);
    arith(F_ADD, IVX, 1, 2, 6, 32'(scalar));
    store(1, 32'h7600);
    for (int b = 0; b < 64; b++)
      if (model.vreg[1][b] != 8'(model.vreg[2][b] + scalar))
        stop_run("the model does not add the scalar to v2");
    wait_idle();
    check_state();
    finish_test();
  endtask

  // Store k of the four open stores of a memory order case. Every case has memory of its own, so that a load of
  // stale data differs from the stored data.
  function automatic bit [31:0] store_base(input int open, input int target);
    return 32'h0800 + 32'h0400 * target + 32'h0100 * open;
  endfunction

  task automatic check_order_timing(input bit [31:0] base);
    longint last_beat;
    bit [31:0] lines [2];
    last_beat = beat_cycles[base + 32'h40];
    lines = '{base - 32'h20, base + 32'h60};
    foreach (lines[k])
      if (request_cycles[lines[k]] > last_beat)
        report_error($sformatf("line %h is requested in cycle %0d, after the last beat of an earlier store that does not touch it (%0d)",
                               lines[k], request_cycles[lines[k]], last_beat));
    lines = '{base, base + 32'h40};
    foreach (lines[k])
      if (request_cycles[lines[k]] < last_beat)
        report_error($sformatf("line %h is requested in cycle %0d, before the last beat of an earlier store to it (%0d)",
                               lines[k], request_cycles[lines[k]], last_beat));
  endtask

  // Memory order for unit-stride accesses that wrap past the top of the address space, dispatched back to back at
  // TCM latency 2 and LOAD_LEAD 5. The port monitor flags a transfer out of order, and the memory compare after
  // each case flags the data that such a transfer moved. A load after a wrapping store, and a store after a
  // wrapping load.
  task automatic check_wrapping_order();
    int errors_before;
    wait_idle();
    errors_before = order_errors;
    set_vl(SEW8, M1, 64);
    store(8, 32'hFFFF_FFF0);
    load(16, 32'h0000_0010);
    store(16, 32'h0000_2000);
    wait_idle();
    check_memory();
    $display("# wrap case A: %0d memory order errors", order_errors - errors_before);

    errors_before = order_errors;
    set_vl(SEW8, M4, 1024);
    load(8, 32'hFFFF_FE00);
    store(16, 32'h0000_01C0);
    store(8, 32'h0000_3000);
    wait_idle();
    check_memory();
    $display("# wrap case B: %0d memory order errors", order_errors - errors_before);

    // The short form, with the load's requests taken one cycle in six to thirteen. Each loaded register is
    // stored apart, so that a request that read the store's bytes shows in memory.
    for (int period = 6; period <= 13; period++)
      for (int shift = 0; shift < 3; shift++) begin
        errors_before = order_errors;
        request_period = period;
        set_vl(SEW8, M1, 64);
        load(4, 32'hFFFF_FFF0 - 32'h10 * shift);
        store(5, 32'h0000_0010);
        wait_idle();
        request_period = 0;
        store(4, 32'h3400 + 32'h0040 * (3 * (period - 6) + shift));
        wait_idle();
        check_memory();
        if (order_errors != errors_before)
          $display("# wrap short form from %h, one request in %0d cycles: %0d memory order errors",
                   32'hFFFF_FFF0 - 32'h10 * shift, period, order_errors - errors_before);
      end
  endtask

  // A store behind loads of 64 lines waits for a load only when it shares a line with it. A store just above
  // the loads, just below them or inside the first one follows one or two loads, and with two both places of its
  // memory-order check that a store can meet hold a load below it. A store that shares no line sends its first
  // beat before the last load has made its last request. A store inside the load sends its first beat after the
  // load's request for that line.
  typedef struct {
    int loads;
    int store_offset;
    string place;
  } store_case_t;

  task automatic check_stores_beside_loads();
    localparam bit [31:0] LOAD_BASE = 32'h1000;
    localparam bit [31:0] LOAD_BYTES = 32'h0800;
    store_case_t cases [4] = '{'{1, 32'h0800, "above"}, '{1, -32'sh0800, "below"}, '{1, 32'h0400, "inside"},
                               '{2, 32'h1000, "above"}};
    bit [31:0] store_address;
    bit [31:0] last_line;
    longint first_beat;
    longint last_request;
    set_vl(SEW8, M8, 2048);
    foreach (cases[k]) begin
      wait_idle();
      request_cycles.delete();
      beat_cycles.delete();
      for (int index = 0; index < cases[k].loads; index++)
        load(8 * index, LOAD_BASE + LOAD_BYTES * index);
      store_address = LOAD_BASE + 32'(cases[k].store_offset);
      store(16, store_address);
      wait_idle();
      last_line = LOAD_BASE + LOAD_BYTES * cases[k].loads - 32'h20;
      if (!request_cycles.exists(last_line) || !beat_cycles.exists(store_address))
        stop_run($sformatf("a load or the store %s %0d loads made no request or beat", cases[k].place, cases[k].loads));
      first_beat = beat_cycles[store_address];
      last_request = request_cycles[last_line];
      $display("# store %s %0d loads of 64 lines: first beat in cycle %0d, last load request in cycle %0d",
               cases[k].place, cases[k].loads, first_beat, last_request);
      if (cases[k].place == "inside") begin
        if (!request_cycles.exists(store_address) || first_beat <= request_cycles[store_address])
          report_error($sformatf("the store inside the load sent its first beat in cycle %0d, before the load's request for line %h",
                                 first_beat, store_address));
      end else if (first_beat > last_request)
        report_error($sformatf("the store %s %0d loads sent its first beat in cycle %0d, after their last request in %0d",
                               cases[k].place, cases[k].loads, first_beat, last_request));
    end
  endtask

  // An operation planned on a load whose row 0 lies more than 128 cycles ahead. The second load waits behind 64
  // rows on the load channel, two unrelated vadds hold the start unit until its countdown has passed 128, and
  // the vadd behind them takes the load's data from the load bypass in the cycle that the countdown gives.
  task automatic check_late_load_bypass();
    wait_idle();
    set_vl(SEW8, M8, 2048);
    load(0, 32'h0000);
    set_vl(SEW8, M1, 256);
    load(8, 32'h1000);
    arith(F_ADD, IVI, 16, 17, 1);
    arith(F_ADD, IVI, 18, 19, 1);
    arith(F_ADD, IVI, 9, 8, 1);
    store(9, 32'h2000);
    wait_idle();
  endtask

  // Cycles from the dispatch of a load on the idle unit to its first request
  task automatic idle_load_latency(input int vd, input bit [31:0] base, output int latency);
    wait_idle();
    request_cycles.delete();
    load(vd, base);
    wait_idle();
    if (!request_cycles.exists(base))
      stop_run($sformatf("the load of v%0d from %h made no request", vd, base));
    latency = int'(request_cycles[base] - accept_cycle);
  endtask

  // A load that reaches the idle unit starts at the earliest cycle of its kind, whatever ran before it, so its
  // first request follows its dispatch by the same number of cycles. Each history ends with an operation that
  // reads or writes the load's destination. The last kind, a vmacc whose start waits behind 64 rows on the
  // execute channel, so that its vd read lies far from its start, runs once for every register.
  localparam int SHORT_HISTORIES = 3;

  task automatic check_idle_starts();
    int reference;
    int latency;
    int register;
    set_vl(SEW8, M1, 256);
    idle_load_latency(3, 32'h0200, reference);
    for (int history = 0; history < SHORT_HISTORIES + 32; history++) begin
      register = history < SHORT_HISTORIES ? 3 : history - SHORT_HISTORIES;
      case (history)
        0: arith(F_ADD, IVI, 3, 4, 5);
        1: arith(F_MACC, MVX, 3, 4, X_SCALAR, 32'h0000_0005);
        2: arith(F_NMSAC, MVV, 3, 4, 5);
        default: begin
          set_vl(SEW8, M8, 2048);
          if (register < 16)
            arith(F_ADD, IVI, 16, 24, 7);
          else
            arith(F_ADD, IVI, 0, 8, 7);
          set_vl(SEW8, M1, 256);
          arith(F_MACC, MVX, register, register ^ 1, X_SCALAR, 32'(history));
        end
      endcase
      idle_load_latency(register, 32'h0240 + 32'h0040 * history, latency);
      if (latency != reference)
        report_error($sformatf("after history %0d a load of v%0d on the idle unit is requested %0d cycles after its dispatch, not %0d",
                               history, register, latency, reference));
    end
    $display("# loads on the idle unit: first request %0d cycles after dispatch on a fresh unit and after %0d histories",
             reference, SHORT_HISTORIES + 32);
  endtask

  // Start model
  // The lane cycle of row 0 of each operation of a program that reaches the idle unit back to back, from
  // the specification (Starting operations, Bank-port calendar). Checks come 5 cycles apart, each operation
  // takes the earliest lane cycle of its kind that its channel allows, and each calendar collision moves it
  // one cycle later in the next check. The calendar is kept as the banks that the streams use in each lane
  // cycle, and every cycle counts from the check of the first operation.
  typedef enum int {CHANNEL_LOAD, CHANNEL_EXECUTE, CHANNEL_STORE} channel_t;

  typedef struct {
    channel_t channel;
    int rows;
    bit [15:0] offsets;  // a bit for each stream, at its offset from the lane cycle of a row
  } planned_t;

  localparam int HORIZON = 64 * GROUP_CYCLES + 32;

  function automatic void plan_starts(input planned_t steps [], output int first_row []);
    bit [3:0] booked [int];
    int channel_free [3];
    int channel_first [3];
    int check;
    int candidate;
    int cycle_of;
    bit collide;
    channel_t channel;
    first_row = new[steps.size()];
    channel_free = '{0, 0, 0};
    channel_first = '{-100, -100, -100};
    check = 0;
    foreach (steps[k]) begin
      channel = steps[k].channel;
      candidate = check + (channel == CHANNEL_LOAD ? 15 : 6);
      if (candidate < channel_free[channel])
        candidate = channel_free[channel];
      do begin
        collide = 0;
        for (int row = 0; row < steps[k].rows; row++)
          for (int offset = 0; offset < 16; offset++) begin
            cycle_of = candidate + GROUP_CYCLES * row + offset;
            if (steps[k].offsets[offset] && booked.exists(cycle_of) && booked[cycle_of][row % 4])
              collide = 1;
          end
        if (collide) begin
          check++;
          candidate++;
        end
      end while (collide);

      // The program must stay clear of the rules that the model leaves out: the horizon, and a channel that
      // still holds a started operation waiting for its first row, which leaves the channel in U - 4
      if (candidate + GROUP_CYCLES * (steps[k].rows - 1) + 12 > check + HORIZON - 4)
        stop_run($sformatf("start model: operation %0d runs near the end of the horizon", k));
      if (check + 1 < channel_first[channel] - 4 + 2)
        stop_run($sformatf("start model: operation %0d starts while its channel holds a waiting operation", k));

      for (int row = 0; row < steps[k].rows; row++)
        for (int offset = 0; offset < 16; offset++)
          if (steps[k].offsets[offset]) begin
            cycle_of = candidate + GROUP_CYCLES * row + offset;
            if (!booked.exists(cycle_of))
              booked[cycle_of] = '0;
            booked[cycle_of][row % 4] = 1'b1;
          end
      channel_free[channel] = candidate + GROUP_CYCLES * steps[k].rows;
      channel_first[channel] = candidate;
      first_row[k] = candidate;
      check += 5;
    end
  endfunction

  // An operation of a timed program, at SEW 8. vd is vs3 for a store, and loads and stores move on by
  // TRIAL_STRIDE bytes in each trial.
  typedef struct {
    channel_t channel;
    int lmul;
    int vl;
    bit [5:0] funct6;
    bit [2:0] funct3;
    int vd;
    int vs2;
    int source1;
    bit [31:0] base;
  } timed_t;

  localparam bit [31:0] TRIAL_STRIDE = 32'h2000;

  // Streams of an operation after the specification (Pipeline, Bank-port calendar)
  function automatic planned_t planned_of(timed_t operation);
    planned_t step;
    bit vector_vs1;
    bit reads_vd;
    step.channel = operation.channel;
    step.rows = (operation.vl + 31) / 32;
    step.offsets = '0;
    if (operation.channel != CHANNEL_EXECUTE) begin
      step.offsets[1] = 1'b1;
    end else begin
      vector_vs1 = operation.funct3 == IVV || operation.funct3 == MVV;
      reads_vd = (operation.funct3 == MVV || operation.funct3 == MVX) &&
                 (operation.funct6 == F_MACC || operation.funct6 == F_NMSAC || operation.funct6 == F_MADD ||
                  operation.funct6 == F_NMSUB);
      step.offsets[1] = !(operation.funct6 == F_MV && operation.funct3 inside {IVV, IVX, IVI});
      step.offsets[2] = vector_vs1;
      step.offsets[3] = reads_vd;
      step.offsets[(vector_vs1 || GROUP_CYCLES == 2) ? 12 : 10] = 1'b1;
    end
    return step;
  endfunction

  task automatic push_timed(timed_t operation, int trial);
    set_vl(SEW8, operation.lmul == 8 ? M8 : M1, operation.vl);
    case (operation.channel)
      CHANNEL_LOAD: load(operation.vd, operation.base + TRIAL_STRIDE * trial);
      CHANNEL_STORE: store(operation.vd, operation.base + TRIAL_STRIDE * trial);
      default: arith(operation.funct6, operation.funct3, operation.vd, operation.vs2, operation.source1, 32'h0000_0003);
    endcase
  endtask

  // A program reaches the idle unit back to back in two trials, the second dispatched an odd number of
  // cycles after the first, which swaps the parity of every check. The first request of a load and the
  // first beat of a store follow the lane cycle of row 0 by a fixed number of cycles, so each load is
  // measured from the program's first load and each store from its first store.
  localparam int RETRY_TRIALS = 2;
  localparam int RETRY_SPACING = 301;

  task automatic check_timed_program(input string name, input timed_t operations []);
    planned_t steps [];
    int first_row [];
    int first_load;
    int first_store;
    longint dispatched;
    longint expected;
    longint measured;
    bit [31:0] line;
    string text;

    steps = new[operations.size()];
    foreach (operations[k])
      steps[k] = planned_of(operations[k]);
    plan_starts(steps, first_row);
    first_load = -1;
    first_store = -1;
    foreach (operations[k]) begin
      if (operations[k].channel == CHANNEL_LOAD && first_load < 0)
        first_load = k;
      if (operations[k].channel == CHANNEL_STORE && first_store < 0)
        first_store = k;
    end

    wait_idle();
    @(negedge port_clk);
    dispatched = cycle;
    for (int trial = 0; trial < RETRY_TRIALS; trial++) begin
      while (cycle < dispatched + trial * RETRY_SPACING)
        @(negedge port_clk);
      request_cycles.delete();
      beat_cycles.delete();
      foreach (operations[k])
        push_timed(operations[k], trial);
      wait_traffic(2000);

      foreach (operations[k]) begin
        line = operations[k].base + TRIAL_STRIDE * trial;
        if (operations[k].channel == CHANNEL_LOAD && k != first_load) begin
          expected = longint'(first_row[k] - first_row[first_load]);
          measured = request_cycles[line] - request_cycles[operations[first_load].base + TRIAL_STRIDE * trial];
          if (measured != expected)
            report_error($sformatf("%s, trial %0d: operation %0d, a load, is requested %0d cycles after the first load, not %0d",
                                   name, trial, k, measured, expected));
        end
        if (operations[k].channel == CHANNEL_STORE && k != first_store) begin
          expected = longint'(first_row[k] - first_row[first_store]);
          measured = beat_cycles[line] - beat_cycles[operations[first_store].base + TRIAL_STRIDE * trial];
          if (measured != expected)
            report_error($sformatf("%s, trial %0d: operation %0d, a store, has its first beat %0d cycles after the first store's, not %0d",
                                   name, trial, k, measured, expected));
        end
      end
    end
    text = "";
    foreach (first_row[k])
      text = {text, $sformatf(" %0d", first_row[k])};
    $display("# %s: lane cycles of row 0 from the first check:%s", name, text);
    wait_idle();
  endtask

  // Starts after calendar collisions, at the near and the far end of the horizon. In the first program a
  // vmacc.vv of 64 rows holds four consecutive bank phases, a vadd.vi waits on the execute channel behind it,
  // and a store and a load of one row collide with the vmacc's streams and retry twice. In the second, three
  // short operations ahead on the execute channel put a vadd.vv of 64 rows 7 cycles after its check, so its
  // last write lies 145 cycles after each check, and it retries twice. A load of 64 rows then starts against
  // its bookings.
  task automatic check_retry_starts();
    check_timed_program("retries near", '{
      '{CHANNEL_LOAD, 1, 32, 0, 0, 26, 0, 0, 32'h0300},
      '{CHANNEL_STORE, 1, 32, 0, 0, 29, 0, 0, 32'h4A00},
      '{CHANNEL_EXECUTE, 8, 2048, F_MACC, MVV, 0, 16, 8, 0},
      '{CHANNEL_EXECUTE, 1, 32, F_ADD, IVI, 24, 25, 1, 0},
      '{CHANNEL_STORE, 1, 32, 0, 0, 28, 0, 0, 32'h4A40},
      '{CHANNEL_LOAD, 1, 32, 0, 0, 27, 0, 0, 32'h0340}});
    check_timed_program("retries far", '{
      '{CHANNEL_LOAD, 1, 32, 0, 0, 26, 0, 0, 32'h0400},
      '{CHANNEL_EXECUTE, 1, 96, F_MACC, MVX, 24, 25, X_SCALAR, 0},
      '{CHANNEL_EXECUTE, 1, 32, F_ADD, IVI, 27, 28, 1, 0},
      '{CHANNEL_EXECUTE, 1, 96, F_MACC, MVX, 29, 30, X_SCALAR, 0},
      '{CHANNEL_EXECUTE, 8, 2048, F_ADD, IVV, 0, 8, 8, 0},
      '{CHANNEL_LOAD, 8, 2048, 0, 0, 16, 0, 0, 32'h1000}});
  endtask

  // Memory order at the boundary lines, write after read across LMUL, and freezes inside chains
  task automatic test_hazards();
    start_run();
    initialize_registers();
    wait_idle();

    // Memory order against each of four open stores, held open by st_ready low. Each store has 3 rows, so the
    // four of them fit in the store credits and nothing freezes. Loads of the lines just below and just above the
    // target store start about 25 cycles after the first store and are requested while the beats wait, where
    // waiting for the store would put them after its last beat. Loads that share its first or last line are
    // requested after its last beat and read its data.
    for (int target = 0; target < 4; target++) begin
      set_vl(SEW8, M1, 96);
      wait_idle();
      request_cycles.delete();
      beat_cycles.delete();
      store_stall_percent = 100;
      for (int open = 0; open < 4; open++)
        store(8 + open, store_base(open, target));
      set_vl(SEW8, M1, 32);
      load(4, store_base(target, target) - 32'h20);
      load(4, store_base(target, target) + 32'h60);
      load(5, store_base(target, target) + 32'h40);
      set_vl(SEW8, M1, 64);
      load(6, store_base(target, target) - 32'h20);
      wait_core(150 * GROUP_CYCLES);
      store_stall_percent = 0;
      store(5, 32'h7000 + 32'h0100 * target);
      store(6, 32'h7040 + 32'h0100 * target);
      wait_idle();
      check_order_timing(store_base(target, target));
    end
    check_state();

    check_stores_beside_loads();
    check_late_load_bypass();
    check_state();

    check_idle_starts();
    check_retry_starts();
    check_state();

    // Later writers of registers that earlier operations still read in their last rows
    set_vl(SEW8, M8, 2048);
    store(8, 32'h4800);
    set_vl(SEW8, M1, 256);
    arith(F_MV, IVI, 15, 0, 5);
    set_vl(SEW8, M8, 2048);
    arith(F_ADD, IVI, 16, 0, 1);
    set_vl(SEW8, M1, 256);
    load(7, 32'h0700);
    set_vl(SEW16, M4, 1024);
    arith(F_MACC, MVV, 24, 20, 4);
    set_vl(SEW16, M1, 128);
    load(7, 32'h0900);
    arith(F_XOR, IVX, 23, 6, X_SCALAR, 32'h0000_A5A5);
    store(7, 32'h5000);
    wait_idle();
    check_state();

    // ALU operations of every kind and negating multiplies back to back while a slow load freezes the unit in
    // most cycles. The
    // operations depend on nothing in flight and leave the load's bank phase free, so that their rows follow
    // each other alongside the load and their boundaries meet the freezes.
    ahb_write(REG_LOAD_LEAD, 1);
    tcm_latency = 4;
    return_gap_percent = 30;
    store_stall_percent = 30;
    for (int round = 0; round < 3; round++) begin
      set_vl(SEW8, M8, 2048);
      load(24, 32'h0800 * round);
      set_vl(round, M1, 256 >> round);
      arith(F_SLL, IVI, 0, 16, 3);
      arith(F_AND, IVX, 1, 17, X_SCALAR, 32'h0000_5A3C);
      arith(F_SRL, IVI, 2, 18, 2);
      arith(F_OR, IVV, 3, 19, 20);
      arith(F_SLL, IVX, 4, 21, X_SCALAR, 32'(5 + round));
      arith(F_XOR, IVI, 5, 22, 9);
      arith(F_SRA, IVV, 6, 23, 16);
      arith(F_ADD, IVX, 7, 17, X_SCALAR, 32'h0000_0177);
      arith(F_MAX, IVV, 8, 18, 19);
      arith(F_MV, IVX, 9, 0, X_SCALAR, 32'(round + 11));
      set_vl(SEW8, M8, 2048);
      load(24, 32'h0800 * round + 32'h0400);
      set_vl(round, M1, 256 >> round);
      arith(F_NMSAC, MVX, 10, 16, X_SCALAR, 32'h0000_0409);
      arith(F_MACC, MVX, 11, 17, X_SCALAR, 32'h0000_0103);
      arith(F_NMSUB, MVX, 12, 19, X_SCALAR, 32'h0000_0205);
      arith(F_MUL, MVX, 13, 20, X_SCALAR, 32'h0000_0081);
      arith(F_NMSAC, MVX, 14, 22, X_SCALAR, 32'h0000_0307);
      arith(F_MADD, MVX, 15, 23, X_SCALAR, 32'h0000_0011);
      for (int register = 0; register < 16; register++)
        store(register, 32'h4000 + 32'h1000 * round + 32'h0100 * register);
      wait_idle();
    end
    tcm_latency = 2;
    return_gap_percent = 0;
    store_stall_percent = 0;
    ahb_write(REG_LOAD_LEAD, 5);
    check_alu_boundaries();
    check_wrapping_order();
    finish_test();
  endtask

  // ALU operations of three rows that alternate AND and SLL with other kinds, so that every boundary between
  // them changes the ALU's decode, while a slow load or a stalled store freezes the unit for runs of every
  // length. A freeze begins at a fixed point of the row that causes it, so the operations are dispatched zero to
  // three cycles after the load or store, which puts that point on both sides of every boundary.
  localparam int BOUNDARY_ROUNDS = 8;

  task automatic check_alu_boundaries();
    bit [5:0] functions [6] = '{F_AND, F_SLL, F_AND, F_ADD, F_SLL, F_XOR};
    int unsigned accepted_before;
    tcm_latency = 3;
    return_gap_percent = 70;
    store_stall_percent = 70;
    for (int round = 0; round < BOUNDARY_ROUNDS; round++) begin
      set_vl(SEW8, M8, 2048);
      wait_idle();
      accepted_before = accepted;
      if (round < BOUNDARY_ROUNDS / 2)
        load(16, 32'h0800 * (round % 4));
      else
        store(24, 32'h4000 + 32'h0800 * (round % 2));
      while (accepted == accepted_before)
        @(posedge port_clk);
      wait_core(round % 4);
      set_vl(SEW8, M1, 96);
      for (int k = 0; k < 18; k++)
        arith(functions[k % 6], IVV, 9 + k % 7, k % 8, (k + 3) % 8);
      for (int register = 9; register < 16; register++)
        store(register, 32'h6000 + 32'h0800 * (round % 2) + 32'h0100 * (register - 8));
      wait_idle();
    end
    tcm_latency = 2;
    return_gap_percent = 0;
    store_stall_percent = 0;
  endtask

  // Shift windows of one, three and 200 pulses. One pulse reaches slot A alone (lanes 0 and 2), and three reach
  // all three slots. In a netlist the chains carry scan data through every flop, so each window is followed by a
  // reset through the pins, which test mode takes straight to the flops.
  localparam int SCAN_ROUNDS = 3;
  localparam int SHIFT_PULSES [SCAN_ROUNDS] = '{1, 3, 200};

  // scan_en changes only after scan_clk has been low for a full period, and one idle period follows it
  task automatic enter_shift();
    @(negedge scan_clk);
    scan_clock_run = 0;
    #(scan_period_ns + 5.0);
    scan_en = 1'b1;
    #(scan_period_ns);
    scan_clock_run = 1;
  endtask

  // Called at the falling edge of the last shift pulse
  task automatic leave_shift();
    scan_clock_run = 0;
    #(scan_period_ns + 5.0);
    scan_en = 1'b0;
    #(scan_period_ns);
  endtask

  task automatic reset_after_shift();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $asserton;
    forget_core_state();
    scan_clock_run = 1;
  endtask

  // Window on the idle unit. The resets go low before the next capture pulse, so that no flop captures from
  // scan data. Mission-mode assertions are off from the first shift pulse until the resets are low.
  task automatic shift_window(input int pulses);
    $assertoff;
    enter_shift();
    repeat (pulses) @(posedge scan_clk);
    @(negedge scan_clk);
    leave_shift();
    reset_after_shift();
  endtask

  // A chain passes the ones on scan_in to its scan_out within three pulses a flop, because each group shifts
  // on every third pulse, and no chain is longer than 400 flops. The RTL ties scan_out low.
  localparam int CHAIN_PROBE_PULSES = 1200;

  task automatic probe_chains(output bit chained);
    int pulses;
    $assertoff;
    scan_in = '1;
    enter_shift();
    chained = 0;
    pulses = 0;
    while (!chained && pulses < CHAIN_PROBE_PULSES) begin
      @(negedge scan_clk);
      pulses++;
      chained = (|scan_out) === 1'b1;
    end
    leave_shift();
    scan_in = '0;
    reset_after_shift();
    if (chained)
      $display("# scan_out rose at shift pulse %0d, so the unit has scan chains and the march over shift windows is left out",
               pulses);
    else
      $display("# scan_out stayed low for %0d shift pulses, so the unit has no scan chains and the march over shift windows follows",
               pulses);
  endtask

  // Shift windows of one and of five pulses in a running march, on a unit whose flops keep their state in
  // shift. In a long window slot A (lanes 0 and 2) takes pulses 1 and 4, slot B (lanes 1 and 3) pulses 2 and 5
  // and slot C (the top) pulse 3, and in a short one slot A takes the only pulse. Every lane shifts twice in a
  // long window, so done comes 2 capture cycles earlier for each. A lane that misses its shift pulses ends it
  // later, and a slot B gate that passes a pulse in a short window ends it earlier.
  localparam int SHORT_WINDOWS = 40;
  localparam int LONG_WINDOWS = 100;

  // Load, add and store through the load and result bypasses, at SEW 8 from an aligned line and at SEW 16
  // across lines. The register banks are held off in test mode, so the data never passes a bank.
  task automatic scan_program(input int round);
    bit [31:0] source;
    bit [31:0] destination;
    source = 32'h0400 + 32'h0200 * round;
    destination = 32'h4400 + 32'h0400 * round;
    set_vl(SEW8, M1, 256);
    load(1, source);
    arith(F_ADD, IVX, 2, 1, X_SCALAR, 32'h0000_0035 + 32'(round));
    store(2, destination);
    set_vl(SEW16, M1, 128);
    load(3, source + 32'h0123);
    arith(F_ADD, IVX, 4, 3, X_SCALAR, 32'h0000_1234 + 32'(round));
    store(4, destination + 32'h0201);
    wait_idle();
    check_memory();
    check_state();
  endtask

  task automatic start_march();
    bit [15:0] march [6] = '{16'h0002, 16'h1018, 16'h1011, 16'h5018, 16'h5011, 16'h8000};
    for (int element = 0; element < 6; element++)
      ahb_write(REG_MARCH0 + 8'(4 * element), {16'h0, march[element]});
    ahb_write(REG_BIST_CTRL, 32'hFF);
  endtask

  task automatic wait_march_done();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 2000)
        stop_run("the BIST never finishes in capture");
    end while (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]);
  endtask

  // Every group on scan_clk with the resets at the pins. Before each shift window the unit is idle with
  // registers away from their reset values, and the reset after the window must bring every one of them back.
  // A march in capture then takes exactly as many cycles as in mission mode, because all five groups take every
  // capture pulse.
  task automatic test_scan();
    longint started;
    bit chained;
    march_table_t words;
    test_mode = 1'b1;
    mission_clocks = 0;
    start_run();
    scan_program(0);

    for (int round = 0; round < SCAN_ROUNDS; round++) begin
      // Registers away from their reset values, the illegal flag from a masked vadd.vv
      ahb_write(REG_LOAD_LEAD, 3);
      ahb_write(REG_SCRATCH, 32'hC3A5_0000 + 32'(round));
      push(enc_arith(F_ADD, IVV, 4, 6, 8, 0));
      wait_idle();
      ahb_check(REG_STATUS, 32'h2, 32'h1F);
      ahb_check(REG_VL, model.vl);

      // Shift, reset at the pins, capture again
      shift_window(SHIFT_PULSES[round]);
      start_run();
      ahb_check(REG_SCRATCH, 0);

      // The reset after the window pushes March C- over the scan data in the copy and the lanes' tables. A
      // march in test mode reads the SRAM's write bypass, so the lanes' side is left to the bist run.
      read_march_table(words);
      if (!same_table(words, MARCH_C_MINUS))
        report_error($sformatf("march table read-back miss after the reset that follows shift window %0d: MARCH0..15 read%s",
                               round, table_text(words)));
      scan_program(round + 1);
    end

    // March in capture
    start_march();
    started = cycle;
    wait_march_done();
    check_bist_length(cycle - started, BIST_CYCLES);
    check_state();

    // Chains at the ports
    probe_chains(chained);
    start_run();
    if (chained)
      return;

    // March over shift windows. The bench's cycle count skips shift pulses.
    start_march();
    started = cycle;
    wait_core(100);
    for (int window = 0; window < SHORT_WINDOWS + LONG_WINDOWS; window++) begin
      enter_shift();
      repeat (window < SHORT_WINDOWS ? 1 : 5) @(posedge scan_clk);
      @(negedge scan_clk);
      leave_shift();
      scan_clock_run = 1;
    end
    wait_march_done();
    check_bist_length(cycle - started, BIST_CYCLES - 2 * LONG_WINDOWS);
    check_state();
    check_top_shift_slot();
  endtask

  // Shift window on a unit whose flops keep their state in shift, with a capture pulse after it
  task automatic shift_pulses(input int pulses);
    enter_shift();
    repeat (pulses) @(posedge scan_clk);
    @(negedge scan_clk);
    leave_shift();
    scan_clock_run = 1;
  endtask

  // The top group shifts only in slot C, on the third pulse of a window. Between the dispatch of a load and its
  // first request only the top works, so a window of three pulses brings the request one capture cycle earlier
  // and a window of one pulse leaves it. The windows end before the request, since a request or a dispatch in
  // a shift pulse would pass the bench's port logic by. Called only on a unit without chains.
  localparam int SLOT_C_WINDOWS = 4;

  task automatic check_top_shift_slot();
    int reference;
    int latency;
    int unsigned accepted_before;
    set_vl(SEW8, M1, 256);
    idle_load_latency(1, 32'h0600, reference);
    request_cycles.delete();
    accepted_before = accepted;
    load(1, 32'h0700);
    while (accepted == accepted_before)
      @(posedge port_clk);
    wait_core(2);
    for (int window = 0; window < SLOT_C_WINDOWS; window++)
      shift_pulses(window % 2 == 0 ? 3 : 1);
    wait_idle();
    if (!request_cycles.exists(32'h0700))
      stop_run("the load over shift windows made no request");
    latency = int'(request_cycles[32'h0700] - accept_cycle);
    $display("# a load is requested %0d capture cycles after its dispatch, and %0d with %0d shift windows of three pulses",
             reference, latency, SLOT_C_WINDOWS / 2);
    if (latency != reference - SLOT_C_WINDOWS / 2)
      report_error($sformatf("a load over %0d windows of three shift pulses is requested %0d capture cycles after its dispatch, not %0d",
                             SLOT_C_WINDOWS / 2, latency, reference - SLOT_C_WINDOWS / 2));
    check_state();
  endtask

  // Chains whose store writes lines of its own load. The run checks the data and the order at the ports, and
  // prints the latency of each at every LOAD_LEAD.
  localparam int SHARED_CHAINS = 6;

  // In place, the store's first line on the load's last line, and the store's last line on the load's first line
  int shared_lmul [SHARED_CHAINS] = '{M1, M1, M1, M8, M8, M8};
  bit [31:0] shared_source [SHARED_CHAINS] = '{32'h0100, 32'h0400, 32'h0900, 32'h2000, 32'h3000, 32'h5000};
  bit [31:0] shared_destination [SHARED_CHAINS] = '{32'h0100, 32'h04E0, 32'h0820, 32'h2000, 32'h37E0, 32'h4820};

  // With the bench's TCM latency of 2 cycles, a LOAD_LEAD of 5 or more leaves the first pops unfrozen
  localparam int UNFROZEN_LEAD = 5;

  // Returns the worst store beat's latency of an isolated chain. A store beat counts from the last load beat
  // taken at ldr that holds one of its bytes to the first cycle that st_valid carries it. The chain is queued
  // behind its vsetvli, and the unit is idle before and after it.
  // For each store beat the chain also leaves its latency in chain_latencies, and in chain_request_waits the cycles
  // from the same load beat to the cycle after the load's request for the beat's line was accepted, the earliest
  // that the order rule allows. A beat whose line the load does not read gets NO_REQUEST_WAIT. chain_reference_cycles
  // holds the cycle of the load beat that each store beat counts from.
  localparam int NO_REQUEST_WAIT = -1000;
  int chain_latencies [$];
  int chain_request_waits [$];
  longint chain_reference_cycles [$];

  task automatic isolated_chain(input int load_register, input int accumulator, input int lmul, input int length,
                                input bit [31:0] source, input bit [31:0] destination, output int worst);
    int load_beats;
    int store_beats;
    int last_byte;
    int latency;
    int load_offset;
    int store_offset;
    int load_beat;
    bit [31:0] line;
    load_offset = int'(source[4:0]);
    store_offset = int'(destination[4:0]);
    load_beats = (load_offset + length + 31) / 32;
    store_beats = (store_offset + length + 31) / 32;
    wait_idle();
    load_beat_cycles.delete();
    store_first_valid_cycles.delete();
    request_cycles.delete();
    chain_latencies.delete();
    chain_request_waits.delete();
    chain_reference_cycles.delete();
    set_vl(SEW8, lmul, length);
    chain(load_register, accumulator, source, destination, 32'(length + 3));
    wait_idle();
    worst = 0;
    if (load_beat_cycles.size() != load_beats || store_first_valid_cycles.size() != store_beats) begin
      report_error($sformatf("chain from %h to %h: %0d load beats and %0d store beats, expected %0d and %0d", source, destination,
                             load_beat_cycles.size(), store_first_valid_cycles.size(), load_beats, store_beats));
      return;
    end
    for (int beat = 0; beat < store_beats; beat++) begin
      last_byte = 32 * beat + 31 - store_offset;
      if (last_byte > length - 1)
        last_byte = length - 1;
      load_beat = (load_offset + last_byte) / 32;
      latency = int'(store_first_valid_cycles[beat] - load_beat_cycles[load_beat]);
      line = {destination[31:5], 5'd0} + 32'(32 * beat);
      chain_latencies.push_back(latency);
      chain_reference_cycles.push_back(longint'(load_beat_cycles[load_beat]));
      chain_request_waits.push_back(request_cycles.exists(line) ? int'(request_cycles[line] + 1 - load_beat_cycles[load_beat])
                                                                : NO_REQUEST_WAIT);
      if (latency > worst)
        worst = latency;
    end
  endtask

  task automatic shared_line_chain(input int index, output int worst);
    int lmul;
    lmul = shared_lmul[index];
    isolated_chain(lmul == M8 ? 0 : 1, lmul == M8 ? 8 : 2, lmul, VLEN_BYTES << lmul, shared_source[index],
                   shared_destination[index], worst);
  endtask

  // Chains whose store starts k whole lines above its load, at LOAD_LEAD = L + 3
  // Store beat j writes the line that the load requests k + j - b lines after the line of load beat b, the beat that
  // it counts from (j, or j + 1 where the load offset is above the store offset). The order rule lets the beat go in
  // the cycle after that request was accepted, or as late as the same beat of the chain with its store on disjoint
  // lines, whichever is later, and a chain counts in the figure when this allowance is at most 15 cycles for every
  // beat. Requests follow each other GROUP_CYCLES cycles apart and each returns tcm_latency cycles after it, so the
  // allowance is at least GROUP_CYCLES (k - 1) - tcm_latency + 1 cycles, and no chain above above_k_last() that shares a
  // line with its load can count.
  localparam bit [31:0] ABOVE_SOURCE = DATA_BASE + 32'h1000;
  localparam bit [31:0] ABOVE_DISJOINT = DATA_BASE + 32'h5000;
  localparam int ABOVE_TABLE_K = 9;

  // Offsets of the sweep. Their pairs cover the load and the store each aligned or not, and the load offset below,
  // at and above the store offset. +above_offsets=all takes every offset.
  int above_offsets [$] = '{0, 1, 31};

  function automatic int above_k_last();
    return (CHAIN_LATENCY_MAX + tcm_latency - 1) / GROUP_CYCLES + 1;
  endfunction

  // vl at VLMAX, less the load offset where the store offset is above it, so that the store spills a beat and the
  // load's last row takes no beat of its own
  function automatic int above_length(int lmul, int load_offset, int store_offset);
    return store_offset > load_offset ? (VLEN_BYTES << lmul) - load_offset : VLEN_BYTES << lmul;
  endfunction

  // The order rule's allowance for the last isolated chain, and the beat that sets it
  // The store port carries one beat a cycle in order, so a beat is allowed no earlier than the cycle after the beat
  // before it was allowed. A spilled beat that counts from the same load beat as the one before it is then allowed
  // one cycle more than that beat.
  function automatic int chain_allowance(input int disjoint [$], output int worst_beat);
    int allowance;
    int beat_allowance;
    longint allowed_cycle;
    longint previous_cycle;
    allowance = 0;
    worst_beat = 0;
    previous_cycle = 0;
    foreach (chain_request_waits[beat]) begin
      beat_allowance = beat < disjoint.size() ? disjoint[beat] : 0;
      if (chain_request_waits[beat] > beat_allowance)
        beat_allowance = chain_request_waits[beat];
      allowed_cycle = chain_reference_cycles[beat] + longint'(beat_allowance);
      if (beat > 0 && allowed_cycle <= previous_cycle) begin
        allowed_cycle = previous_cycle + 1;
        beat_allowance = int'(allowed_cycle - chain_reference_cycles[beat]);
      end
      previous_cycle = allowed_cycle;
      if (beat_allowance > allowance) begin
        allowance = beat_allowance;
        worst_beat = beat;
      end
    end
    return allowance;
  endfunction

  function automatic bit chain_shares_line();
    foreach (chain_request_waits[beat])
      if (chain_request_waits[beat] != NO_REQUEST_WAIT)
        return 1;
    return 0;
  endfunction

  // One chain of the sweep, from SOURCE + load offset to k lines above it. Returns its worst beat and the rule's
  // allowance.
  task automatic above_chain(input int lmul, input int load_offset, input int store_offset, input int k, input int disjoint [$],
                             output int latency, output int allowance, output int worst_beat);
    isolated_chain(8, 16, lmul, above_length(lmul, load_offset, store_offset), ABOVE_SOURCE + 32'(load_offset),
                   ABOVE_SOURCE + 32'(32 * k + store_offset), latency);
    allowance = chain_allowance(disjoint, worst_beat);
  endtask

  task automatic disjoint_chain(input int lmul, input int load_offset, input int store_offset, output int latency,
                                output int disjoint [$]);
    isolated_chain(8, 16, lmul, above_length(lmul, load_offset, store_offset), ABOVE_SOURCE + 32'(load_offset),
                   ABOVE_DISJOINT + 32'(store_offset), latency);
    disjoint = chain_latencies;
  endtask

  // The aligned chain at VLMAX with its store k = 0 to 9 lines above its load, at LMUL 1, 2, 4 and 8. The table
  // gives the worst beat and the allowance of each, and a chain above 15 cycles that the rule allows at 15 or
  // fewer is a miss.
  task automatic lines_above_table();
    int latency [ABOVE_TABLE_K + 1][4];
    int allowance [ABOVE_TABLE_K + 1][4];
    int disjoint [$];
    int reference;
    int beat;
    string text;
    ahb_write(REG_LOAD_LEAD, 32'(tcm_latency + 3));
    for (int lmul = M1; lmul <= M8; lmul++) begin
      disjoint_chain(lmul, 0, 0, reference, disjoint);
      for (int k = 0; k <= ABOVE_TABLE_K; k++)
        above_chain(lmul, 0, 0, k, disjoint, latency[k][lmul], allowance[k][lmul], beat);
    end
    $display("# aligned chains at VLMAX, store k lines above the load: worst beat in cycles / the order rule's allowance");
    $display("# k    LMUL 1   LMUL 2   LMUL 4   LMUL 8");
    for (int k = 0; k <= ABOVE_TABLE_K; k++) begin
      text = $sformatf("# %-4d", k);
      for (int lmul = M1; lmul <= M8; lmul++)
        text = {text, $sformatf(" %3d/%-3d ", latency[k][lmul], allowance[k][lmul])};
      $display("%s", text);
    end
    for (int lmul = M1; lmul <= M8; lmul++) begin
      text = "";
      for (int k = 0; k <= ABOVE_TABLE_K; k++)
        if (allowance[k][lmul] <= CHAIN_LATENCY_MAX && latency[k][lmul] > CHAIN_LATENCY_MAX)
          text = {text, $sformatf(" %0d at k %0d,", latency[k][lmul], k)};
      if (text != "")
        report_error($sformatf("aligned chains at LMUL %0d with the store k lines above the load:%s above %0d where the order rule allows %0d or fewer",
                               1 << lmul, text.substr(0, text.len() - 2), CHAIN_LATENCY_MAX, CHAIN_LATENCY_MAX));
    end
    wait_idle();
    check_memory();
    ahb_write(REG_LOAD_LEAD, 5);
  endtask

  // The chains of the table under random stalls, first of ldq_ready alone, then of ldq_ready, ldr_valid and st_ready.
  // Their latency is not bounded here. The port monitor checks every store beat against the load requests accepted
  // before it, and the memory compare checks the data, so a store start that counts on the request timing and
  // lets a beat leave ahead of its line's request fails the run.
  localparam int ABOVE_STALL_ROUNDS = 2;
  int above_request_stalls [ABOVE_STALL_ROUNDS] = '{60, 70};
  int above_return_gaps [ABOVE_STALL_ROUNDS] = '{0, 30};
  int above_store_stalls [ABOVE_STALL_ROUNDS] = '{0, 50};

  task automatic lines_above_stalls();
    int latency;
    int errors_before;
    int chains;
    errors_before = order_errors;
    chains = 0;
    ahb_write(REG_LOAD_LEAD, 32'(tcm_latency + 3));
    for (int round = 0; round < ABOVE_STALL_ROUNDS; round++) begin
      request_stall_percent = above_request_stalls[round];
      return_gap_percent = above_return_gaps[round];
      store_stall_percent = above_store_stalls[round];
      for (int lmul = M1; lmul <= M8; lmul++)
        for (int k = 0; k <= ABOVE_TABLE_K; k++) begin
          isolated_chain(8, 16, lmul, VLEN_BYTES << lmul, ABOVE_SOURCE, ABOVE_SOURCE + 32'(32 * k), latency);
          chains++;
        end
    end
    request_stall_percent = 0;
    return_gap_percent = 0;
    store_stall_percent = 0;
    wait_idle();
    check_memory();
    $display("# aligned chains with the store k lines above the load under TCM stalls: %0d chains, %0d memory order errors", chains,
             order_errors - errors_before);
    ahb_write(REG_LOAD_LEAD, 5);
  endtask

  // The figure's part for stores above their loads: every LMUL, k from 0 to one beyond above_k_last(), and the load
  // and store offsets of above_offsets, each against its disjoint chain, which counts as well. A chain that the
  // rule allows only above 15 cycles is left out and listed, and one beyond above_k_last() that shares a line with
  // its load must be.
  task automatic lines_above_sweep(output int figure, output string worst_case);
    int k_last;
    int load_offset;
    int store_offset;
    int length;
    int latency;
    int allowance;
    int beat;
    int disjoint [$];
    int counted;
    int over_bound;
    int left_out;
    int lmul_worst;
    string lmul_case;
    string left_pairs [int];
    k_last = above_k_last();
    if ($test$plusargs("above_offsets=all")) begin
      above_offsets.delete();
      for (int offset = 0; offset < 32; offset++)
        above_offsets.push_back(offset);
    end
    figure = 0;
    for (int lmul = M1; lmul <= M8; lmul++) begin
      lmul_worst = 0;
      counted = 0;
      over_bound = 0;
      left_out = 0;
      left_pairs.delete();
      foreach (above_offsets[l])
        foreach (above_offsets[s]) begin
          load_offset = above_offsets[l];
          store_offset = above_offsets[s];
          length = above_length(lmul, load_offset, store_offset);
          disjoint_chain(lmul, load_offset, store_offset, latency, disjoint);
          counted++;
          over_bound += latency > CHAIN_LATENCY_MAX ? 1 : 0;
          if (latency > lmul_worst) begin
            lmul_worst = latency;
            lmul_case = $sformatf("disjoint, load offset %0d, store offset %0d, vl %0d", load_offset, store_offset, length);
          end
          for (int k = 0; k <= k_last + 1; k++) begin
            above_chain(lmul, load_offset, store_offset, k, disjoint, latency, allowance, beat);
            if (allowance > CHAIN_LATENCY_MAX) begin
              left_out++;
              left_pairs[k] = {left_pairs.exists(k) ? left_pairs[k] : "", $sformatf(" %0d/%0d (%0d at beat %0d)", load_offset,
                               store_offset, allowance, beat)};
              continue;
            end
            if (k > k_last && chain_shares_line())
              report_error($sformatf("the chain at LMUL %0d with the store %0d lines above the load (load offset %0d, store offset %0d) is allowed %0d cycles, so the sweep stops short",
                                     1 << lmul, k, load_offset, store_offset, allowance));
            counted++;
            over_bound += latency > CHAIN_LATENCY_MAX ? 1 : 0;
            if (latency > lmul_worst) begin
              lmul_worst = latency;
              lmul_case = $sformatf("k %0d, load offset %0d, store offset %0d, vl %0d", k, load_offset, store_offset, length);
            end
          end
        end
      foreach (left_pairs[k])
        $display("# left out at LMUL %0d, k %0d, load/store offsets and the order rule's allowance in cycles:%s", 1 << lmul, k,
                 left_pairs[k]);
      $display("# chains with the store above the load at LMUL %0d: worst %0d cycles (%s), %0d chains counted, %0d above %0d, %0d left out",
               1 << lmul, lmul_worst, lmul_case, counted, over_bound, CHAIN_LATENCY_MAX, left_out);
      if (lmul_worst > CHAIN_LATENCY_MAX)
        report_error($sformatf("chain latency of %0d cycles with the store above the load at LMUL %0d (%s), %0d of %0d chains above %0d",
                               lmul_worst, 1 << lmul, lmul_case, over_bound, counted, CHAIN_LATENCY_MAX));
      if (lmul_worst > figure) begin
        figure = lmul_worst;
        worst_case = $sformatf("store above the load, LMUL %0d, %s", 1 << lmul, lmul_case);
      end
    end
  endtask

  // The chain-latency figure, at LOAD_LEAD = L + 3: the worst chain over every load offset and store offset within a
  // line at LMUL 2, over in-place chains at every LMUL, and over the chains of lines_above_sweep that the order rule
  // allows at 15 cycles or fewer. The length of an offset chain makes its store spill a
  // beat past its rows wherever the store offset allows it. Where the store offset is above the load offset, the
  // load's last row also takes no beat of its own (vl 408 for load offset 8).
  task automatic chain_latency_sweep(output int figure);
    localparam bit [31:0] SOURCE = DATA_BASE + 32'h1000;
    localparam bit [31:0] DESTINATION = DATA_BASE + 32'h5000;
    localparam bit [31:0] IN_PLACE = DATA_BASE + 32'h2000;
    int length;
    int latency;
    int offset_worst;
    int row_worst;
    int over_bound;
    int above_worst;
    string worst_case;
    string offset_case;
    string above_case;
    ahb_write(REG_LOAD_LEAD, 32'(tcm_latency + 3));
    figure = 0;
    offset_worst = 0;
    over_bound = 0;
    for (int load_offset = 0; load_offset < 32; load_offset++) begin
      row_worst = 0;
      for (int store_offset = 0; store_offset < 32; store_offset++) begin
        length = store_offset > load_offset ? 416 - load_offset : 416;
        isolated_chain(8, 16, M2, length, SOURCE + 32'(load_offset), DESTINATION + 32'(store_offset), latency);
        over_bound += latency > CHAIN_LATENCY_MAX ? 1 : 0;
        if (latency > row_worst)
          row_worst = latency;
        if (latency > offset_worst) begin
          offset_worst = latency;
          offset_case = $sformatf("load offset %0d, store offset %0d, vl %0d, LMUL 2", load_offset, store_offset, length);
        end
      end
      $display("# chains from load offset %0d at LMUL 2: worst %0d cycles over the store offsets", load_offset, row_worst);
    end
    $display("# offset chains: worst %0d cycles (%s), %0d of 1024 above %0d", offset_worst, offset_case, over_bound,
             CHAIN_LATENCY_MAX);
    if (offset_worst > CHAIN_LATENCY_MAX)
      report_error($sformatf("chain latency of %0d cycles over the offsets (%s), %0d of 1024 chains above %0d", offset_worst,
                             offset_case, over_bound, CHAIN_LATENCY_MAX));
    figure = offset_worst;
    worst_case = offset_case;
    for (int lmul = M1; lmul <= M8; lmul++) begin
      isolated_chain(8, 16, lmul, VLEN_BYTES << lmul, IN_PLACE, IN_PLACE, latency);
      $display("# in-place chain at LMUL %0d: worst %0d cycles", 1 << lmul, latency);
      if (latency > CHAIN_LATENCY_MAX)
        report_error($sformatf("chain latency of %0d cycles in place at LMUL %0d, above %0d", latency, 1 << lmul,
                               CHAIN_LATENCY_MAX));
      if (latency > figure) begin
        figure = latency;
        worst_case = $sformatf("in place, LMUL %0d", 1 << lmul);
      end
    end
    lines_above_sweep(above_worst, above_case);
    if (above_worst > figure) begin
      figure = above_worst;
      worst_case = above_case;
    end
    wait_idle();
    check_memory();
    $display("# chain latency: worst %0d cycles (%s)", figure, worst_case);
    ahb_write(REG_LOAD_LEAD, 5);
  endtask

  // Sixteen in-place chains on consecutive chunks over two register sets, measured over the workload's window
  task automatic in_place_rate(input int lmul, output real macs_per_64_bits);
    localparam int ITERATIONS = 16;
    int length;
    int beats;
    longint window_cycles;
    real macs_per_cycle;
    length = VLEN_BYTES << lmul;
    beats = length / 32;
    wait_idle();
    store_accept_cycles.delete();
    set_vl(SEW8, lmul, length);
    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      chain(iteration % 2 == 0 ? 0 : 8, iteration % 2 == 0 ? 16 : 24, DATA_BASE + 32'(iteration * length),
            DATA_BASE + 32'(iteration * length), 32'(3 + iteration));
    wait_idle();
    if (store_accept_cycles.size() != ITERATIONS * beats) begin
      report_error($sformatf("in-place chains at LMUL %0d: %0d store beats, expected %0d", 1 << lmul, store_accept_cycles.size(),
                             ITERATIONS * beats));
      macs_per_64_bits = 0.0;
      return;
    end
    window_cycles = store_accept_cycles[12 * beats] - store_accept_cycles[4 * beats];
    macs_per_cycle = 32.0 * real'(8 * beats) / real'(window_cycles);
    macs_per_64_bits = macs_per_cycle * 64.0 / real'(LANE_WIDTH);
    $display("# in-place chains at LMUL %0d: %0d store beats in %0d cycles, %0.3f int8 MACs a cycle", 1 << lmul, 8 * beats,
             window_cycles, macs_per_cycle);
    if (macs_per_64_bits < MACS_PER_64_BITS_MIN)
      report_error($sformatf("in-place chains at LMUL %0d: %0.3f MACs a cycle at %0d-bit lanes are %0.3f for each 64 bits, below %0.1f",
                             1 << lmul, macs_per_cycle, LANE_WIDTH, macs_per_64_bits, MACS_PER_64_BITS_MIN));
  endtask

  task automatic test_shared_lines();
    int worst [SHARED_CHAINS];
    int in_place_worst;
    int figure;
    real rate_m2;
    real rate_m8;
    start_run();
    initialize_registers();
    wait_idle();

    // Every chain at every LOAD_LEAD
    in_place_worst = 0;
    $display("# worst store beat latency in cycles: LMUL 1 in place, first line on last, last on first, then the same at LMUL 8");
    for (int lead = 1; lead <= 8; lead++) begin
      ahb_write(REG_LOAD_LEAD, 32'(lead));
      for (int index = 0; index < SHARED_CHAINS; index++)
        shared_line_chain(index, worst[index]);
      $display("# LOAD_LEAD %0d: %0d %0d %0d, %0d %0d %0d", lead, worst[0], worst[1], worst[2], worst[3], worst[4], worst[5]);
      if (lead >= UNFROZEN_LEAD && worst[0] > in_place_worst)
        in_place_worst = worst[0];
      check_memory();
    end
    ahb_write(REG_LOAD_LEAD, 5);

    lines_above_table();
    lines_above_stalls();
    chain_latency_sweep(figure);
    in_place_rate(M2, rate_m2);
    in_place_rate(M8, rate_m8);
    finish_test();
    $display("FIGURE chain_latency_cycles %0d", figure);
    $display("FIGURE in_place_chain_latency_cycles %0d", in_place_worst);
    $display("FIGURE in_place_macs_per_cycle_per_64_bits_m2 %0.3f", rate_m2);
    $display("FIGURE in_place_macs_per_cycle_per_64_bits_m8 %0.3f", rate_m8);
  endtask

  // Core resets while store descriptors cross to the store unit. A descriptor has crossed before its store sends
  // a beat, so resets in every cycle from the dispatch of a program's first store to the first beat of its last
  // store meet every descriptor of the program at each of its beats and in the cycle after.

  // Instructions of the program ahead of its first store
  localparam int CROSSING_FIRST_STORE = 2;

  // Four stores open at once, each of another kind. The program loads what it stores, since a reset leaves the
  // registers undefined, and its first store shares a line with the load, so that it waits for the load's
  // requests with its descriptor across. Returns the index of the last store's first beat.
  task automatic crossing_program(input bit [31:0] base, output int last_store_beat);
    set_vl(SEW8, M2, 512);
    load(8, base);
    set_vl(SEW8, M1, 96);
    store(8, base + 32'h0120);
    store(9, base + 32'h0203);
    set_vl(SEW16, M1, 40);
    store_strided(8, base + 32'h0300, 6);
    set_vl(SEW8, M2, 320);
    arith(F_ADD, IVX, 10, 8, X_SCALAR, base + 32'h0000_0035);
    last_store_beat = model.expected_beats.size();
    store(10, base + 32'h0411);
  endtask

  function automatic bit [31:0] crossing_base(input int index);
    return DATA_BASE + 32'h0800 * (index % 16);
  endfunction

  task automatic test_store_reset();
    int last_store_beat;
    int unsigned first_store;
    longint dispatched;
    int span;
    start_run();

    // The program without a reset sets the span. The waits are on the falling edge, after the port logic has
    // counted the dispatch.
    store_first_valid_cycles.delete();
    first_store = accepted + CROSSING_FIRST_STORE + 1;
    crossing_program(crossing_base(0), last_store_beat);
    while (accepted < first_store)
      @(negedge port_clk);
    dispatched = accept_cycle;
    wait_idle();
    span = int'(store_first_valid_cycles[last_store_beat] - dispatched);
    check_memory();
    $display("# %0d cycles from the dispatch of the first store to the first beat of the last", span);

    // The reset falls in the middle of a cycle, one cycle later for each offset
    for (int offset = 0; offset <= span; offset++) begin
      first_store = accepted + CROSSING_FIRST_STORE + 1;
      crossing_program(crossing_base(2 * offset + 1), last_store_beat);
      while (accepted < first_store)
        @(negedge port_clk);
      repeat (offset)
        @(negedge port_clk);
      core_rst_n = 1'b0;
      forget_core_state();
      #(reset_ns);
      core_rst_n = 1'b1;
      settle_after_reset();

      crossing_program(crossing_base(2 * offset + 2), last_store_beat);
      wait_idle();
      check_memory();
      check_state();
    end
    initialize_registers();
    finish_test();
  endtask

  // Watchdog, which +watchdog_cycles moves for a run made longer by its plusargs
  localparam longint WATCHDOG_CYCLES = 400000;
  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (cycle > watchdog_cycles);
    stop_run($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  // Run selection
  initial begin
    real fabric_run_ns;
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("reset_ns=%f", reset_ns) && $value$plusargs("fabric_period_ns=%f", fabric_run_ns))
      reset_ns = RESET_NS * fabric_run_ns / FABRIC_PERIOD_NS;
    program_random = new(seed);
    port_random = new(seed + 17);
    bus_random = new(seed + 31);
    fill_memory();
    $display("# run %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns, scan clock %0.3f ns, resets %0.1f ns, %0d-bit lanes",
             test_name, seed, core_period_ns, fabric_nominal_ns, scan_period_ns, reset_ns, LANE_WIDTH);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "random")
      test_random();
    else if (test_name == "review")
      test_review();
    else if (test_name == "resets") begin
      test_resets();
      test_store_reset();
    end
    else if (test_name == "ahb_reset") begin
      test_ahb_reset();
      test_push_window();
    end
    else if (test_name == "bist") begin
      test_march_resets();
      forget_core_state();
      test_bist();
    end
    else if (test_name == "illegal")
      test_illegal();
    else if (test_name == "models")
      test_models();
    else if (test_name == "hazards")
      test_hazards();
    else if (test_name == "scan")
      test_scan();
    else if (test_name == "shared_lines")
      test_shared_lines();
    else
      stop_run($sformatf("no run named %s", test_name));

    $display("# %0d instructions taken, %0d load requests and %0d store beats checked", instructions_taken, lines_checked,
             beats_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s found %0d errors", test_name, errors);
    $finish;
  end

endmodule
