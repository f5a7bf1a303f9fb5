// March controller of a lane, with the top's guarantee that no table write and no micro-op reaches the
// lane while its march runs
//
// The guarantee is built in: both are held off while bist_busy is high, so every input sequence that keeps
// it passes unchanged and every other one is cut down to one that keeps it. bank_request stands for the
// bank requests of the lane's micro-ops, which lane_ctrl gates with bist_hold, and bank_enable is what
// reaches the banks.
module guarded_mbist #(
  parameter bit GUARDED = 1'b1
) (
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

  logic quiet;
  logic bist_hold;

  assign quiet = !(GUARDED && bist_busy);
  assign bank_enable = bank_request && quiet && !bist_hold;

  lane_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_we       (table_we && quiet),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .start          (start),
    .backgrounds    (backgrounds),
    .bank_data      (bank_data),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_info (bist_fail_info)
  );

endmodule
