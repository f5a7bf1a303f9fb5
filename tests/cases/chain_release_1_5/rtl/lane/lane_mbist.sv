// Programmable march controller for the lane's four banks.
// For each enabled background in index order it runs the table's elements
// from 0 to the one marked last, each at every address in its order, on all
// four banks at once through registered SRAM BIST ports. Reads are compared
// at the capture flops three cycles after they are decided, and the first
// mismatch is kept. The functional and BIST enables stay low for a cycle on
// each side of every change of A_BIST_EN.
module lane_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_we,
  input  logic [3:0]       table_addr,
  input  logic [15:0]      table_data,
  input  logic             start,
  input  logic [6:0]       backgrounds,
  input  logic [3:0][63:0] bank_data,
  output logic             bist_hold,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [5:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic             bist_busy,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [23:0]      bist_fail_info
);

  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;

  typedef enum logic [2:0] {
    IDLE,
    GUARD_BEFORE,
    GUARD_ENABLED,
    RUN,
    GUARD_LAST,
    GUARD_AFTER,
    GUARD_RELEASE
  } state_t;

  // Data background k > 0 has bit i set when bit k-1 of i is clear
  function automatic logic [63:0] pattern(input logic [2:0] background, input logic inverse);
    logic [63:0] value;
    for (int i = 0; i < 64; i++) begin
      logic [5:0] bit_index;
      bit_index = 6'(i);
      case (background)
        3'd1:    value[i] = !bit_index[0];
        3'd2:    value[i] = !bit_index[1];
        3'd3:    value[i] = !bit_index[2];
        3'd4:    value[i] = !bit_index[3];
        3'd5:    value[i] = !bit_index[4];
        3'd6:    value[i] = !bit_index[5];
        default: value[i] = 1'b0;
      endcase
    end
    return value ^ {64{inverse}};
  endfunction

  // March table
  logic [15:0] march [16];

  always_ff @(posedge clk) begin
    if (table_we && !bist_hold) begin
      march[table_addr] <= table_data;
    end
  end

  // Position in the algorithm
  state_t      state;
  logic [6:0]  enabled;
  logic [2:0]  background;
  logic [3:0]  element;
  logic [5:0]  address;
  logic [1:0]  operation;

  logic [15:0] entry;
  logic [2:0]  op_code;
  logic        last_operation;
  logic        last_address;
  logic        last_element;
  logic [3:0]  next_element;
  logic        next_descending;
  logic [6:0]  later;
  logic        more_backgrounds;
  logic [2:0]  next_background;
  logic        first_descending;
  logic [2:0]  first_background;

  assign entry = march[element];
  assign op_code = entry[3 * operation +: 3];
  assign last_operation = operation == entry[13:12];
  assign last_address = entry[14] ? address == 6'd0 : address == 6'd63;
  assign last_element = entry[15] || element == 4'd15;
  assign next_element = last_element ? 4'd0 : element + 4'd1;
  assign next_descending = march[next_element][14];
  assign first_descending = march[0][14];

  always_comb begin
    later = '0;
    for (int k = 0; k < 7; k++) begin
      later[k] = enabled[k] && 3'(k) > background;
    end
    more_backgrounds = |later;
    next_background = background;
    for (int k = 6; k >= 0; k--) begin
      if (later[k]) begin
        next_background = 3'(k);
      end
    end
    first_background = 3'd0;
    for (int k = 6; k >= 0; k--) begin
      if (backgrounds[k]) begin
        first_background = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      enabled <= '0;
      background <= 3'd0;
      element <= 4'd0;
      address <= 6'd0;
      operation <= 2'd0;
      bist_hold <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= GUARD_BEFORE;
            enabled <= backgrounds;
            background <= first_background;
            bist_hold <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        GUARD_BEFORE: begin
          state <= GUARD_ENABLED;
        end
        GUARD_ENABLED: begin
          state <= |enabled ? RUN : GUARD_LAST;
          element <= 4'd0;
          address <= first_descending ? 6'd63 : 6'd0;
          operation <= 2'd0;
        end
        RUN: begin
          if (!last_operation) begin
            operation <= operation + 2'd1;
          end else begin
            operation <= 2'd0;
            if (!last_address) begin
              address <= entry[14] ? address - 6'd1 : address + 6'd1;
            end else if (!last_element) begin
              element <= next_element;
              address <= next_descending ? 6'd63 : 6'd0;
            end else if (more_backgrounds) begin
              background <= next_background;
              element <= 4'd0;
              address <= first_descending ? 6'd63 : 6'd0;
            end else begin
              state <= GUARD_LAST;
            end
          end
        end
        GUARD_LAST: begin
          state <= GUARD_AFTER;
        end
        GUARD_AFTER: begin
          state <= GUARD_RELEASE;
        end
        GUARD_RELEASE: begin
          state <= IDLE;
          bist_hold <= 1'b0;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST port
  // The SRAMs see the port one cycle after the state that decides it, so at
  // the pins A_BIST_EN is high from the first RUN cycle to GUARD_AFTER and
  // the enables never in the cycle on either side of its edges. bist_hold
  // keeps the functional enables low from GUARD_BEFORE to GUARD_RELEASE.
  logic       port_active;
  logic       port_write;
  logic       port_read;

  assign port_active = state == RUN && op_code[2:1] != 2'b10 && op_code[2:1] != 2'b11;
  assign port_write = port_active && op_code[2:1] == KIND_WRITE;
  assign port_read = port_active && op_code[2:1] == KIND_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en <= state == GUARD_ENABLED || state == RUN || state == GUARD_LAST;
      bist_men <= port_active;
      bist_wen <= port_write;
      bist_ren <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_din <= pattern(background, op_code[0]);
  end

  // Compare pipeline
  // A read decided in t is at the pins in t+1, captured at the end of t+2
  // and compared in t+3. The expected word is registered in t+2, so the
  // compare starts from flops.
  logic [2:0]       check_valid;
  logic [2:0][5:0]  check_address;
  logic [2:0][3:0]  check_element;
  logic [2:0][2:0]  check_background;
  logic [1:0]       check_inverse;
  logic [63:0]      expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[1:0], port_read};
    end
  end

  always_ff @(posedge clk) begin
    check_address <= {check_address[1:0], address};
    check_element <= {check_element[1:0], element};
    check_background <= {check_background[1:0], background};
    check_inverse <= {check_inverse[0], op_code[0]};
    expected <= pattern(check_background[1], check_inverse[1]);
  end

  logic [3:0]  mismatch;
  logic [1:0]  failing_bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mismatch[k] = check_valid[2] && bank_data[k] != expected;
    end
    failing_bank = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (mismatch[k]) begin
        failing_bank = 2'(k);
      end
    end
  end

  // First failure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_fail_info <= '0;
    end else if (state == IDLE && start) begin
      bist_fail <= 1'b0;
      bist_fail_info <= '0;
    end else if (|mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_info <= {failing_bank, check_address[2], check_element[2], check_background[2], 9'd0};
    end
  end

endmodule
