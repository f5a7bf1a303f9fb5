// The march controller of a lane on its own, with no guarantee from the top
module unguarded_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_we,
  input  logic [3:0]       table_addr,
  input  logic [15:0]      table_data,
  input  logic             start,
  input  logic [6:0]       backgrounds,
  input  logic [3:0][63:0] bank_data,
  input  logic             bank_request,
  output logic             bank_enable,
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

  guarded_mbist #(.GUARDED(1'b0)) u_lane_alone (.*);

endmodule
