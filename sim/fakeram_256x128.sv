// Behavioural model of the 256x128 SRAM macro, read before write.

// Accesses of every instance, for the testbench. An instance is known by its
// path, which names it in the RTL and in the flat netlists alike.
package fakeram_256x128_trace;
  localparam int INSTANCES = 32;

  int           enrolled = 0;
  string        path [INSTANCES];
  int unsigned  writes [INSTANCES];
  int unsigned  reads [INSTANCES];
  logic [127:0] words [INSTANCES][256];
endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import fakeram_256x128_trace::*;

  logic [127:0] mem [256];
  int           index;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // TRACE
  initial begin
    index = enrolled;
    enrolled = enrolled + 1;
    if (index < INSTANCES) begin
      path[index] = $sformatf("%m");
    end
  end

  always @(posedge clk) begin
    if (ce_in && index < INSTANCES) begin
      if (we_in) begin
        writes[index] = writes[index] + 1;
        words[index][addr_in] = wd_in;
      end else begin
        reads[index] = reads[index] + 1;
      end
    end
  end

endmodule
