// Release skew between the reset synchronizers, for test=port_reset_skew
`timescale 1ns/1ps

package reset_skew_pkg;
  string found[$];
  string target;
  int shift;
  bit arm;
  realtime rise_time[string];
endpackage

// Bound into every reset_sync. When arm rises, the instance named by target
// holds its first stage for shift core_clk edges, at 1 for a release one edge
// early (shift -1) or at 0 for a release that many edges late. A netlist has
// no reset_sync instance, so there the list of synchronizers stays empty.
module reset_skew_hook (
  input clk,
  input rst_n_out
);
  import reset_skew_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 6);
    found.push_back(path);
  end

  always @(posedge rst_n_out)
    rise_time[path] = $realtime;

  always @(posedge arm) begin
    if (path == target && shift != 0) begin
      if (shift < 0)
        force reset_sync.first_stage = 1'b1;
      else
        force reset_sync.first_stage = 1'b0;
      repeat ((shift < 0) ? 1 : shift) @(posedge clk);
      @(negedge clk);
      release reset_sync.first_stage;
    end
  end
endmodule

bind reset_sync reset_skew_hook skew (
  .clk       (clk),
  .rst_n_out (rst_n_out)
);
