// Tightly coupled data memory behind the load and store ports
`timescale 1ns/1ps

module tcm_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ldq_valid,
  output logic         ldq_ready,
  input  logic [31:0]  ldq_addr,
  output logic         ldr_valid,
  input  logic         ldr_ready,
  output logic [255:0] ldr_data,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [31:0]  st_addr,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_strb,
  input  int           latency,
  input  int           request_stall_percent,
  input  int           request_period,
  input  int           return_gap_percent,
  input  int           store_stall_percent,
  input  int unsigned  seed
);
  import vpu_ref_model::MEMORY_BYTES;
  import vpu_tb_pkg::*;

  typedef struct {
    logic [255:0] data;
    longint due;
  } load_return_t;

  load_return_t returns [$];
  longint cycle;
  random_source stall_random;

  initial begin
    ldq_ready = 1'b0;
    ldr_valid = 1'b0;
    ldr_data = '0;
    st_ready = 1'b0;
    cycle = 0;
  end

  // The memory is reset with the core, so returns in flight are lost
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returns.delete();
      ldq_ready <= 1'b0;
      ldr_valid <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      load_return_t entry;
      if (stall_random == null)
        stall_random = new(seed);
      cycle++;

      // Read at acceptance, so a later store beat never shows in an earlier request
      if (ldq_valid && ldq_ready) begin
        for (int b = 0; b < 32; b++)
          entry.data[8*b +: 8] = tcm_memory[(ldq_addr + b) % MEMORY_BYTES];
        entry.due = cycle + longint'(latency) - 1;
        returns.push_back(entry);
      end

      if (ldr_valid && ldr_ready)
        void'(returns.pop_front());

      if (st_valid && st_ready)
        for (int b = 0; b < 32; b++)
          if (st_strb[b])
            tcm_memory[(st_addr + b) % MEMORY_BYTES] = st_data[8*b +: 8];

      // A return once offered stays until taken
      if (ldr_valid && !ldr_ready) begin
        ldr_valid <= 1'b1;
      end else if (returns.size() != 0 && returns[0].due <= cycle && !stall_random.chance(return_gap_percent)) begin
        ldr_valid <= 1'b1;
        ldr_data <= returns[0].data;
      end else begin
        ldr_valid <= 1'b0;
      end

      // A request period above 0 takes one request in that many cycles, in place of the random stalls
      if (request_period > 0)
        ldq_ready <= cycle % request_period == 0;
      else
        ldq_ready <= !stall_random.chance(request_stall_percent);
      st_ready <= !stall_random.chance(store_stall_percent);
    end
  end

endmodule
