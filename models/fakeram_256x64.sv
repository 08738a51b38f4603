// Behavioural model of the 256x64 single-port SRAM macro.

// FAULT INJECTION
// Testbenches set path to a text that the instance path of one macro contains
// and raise armed; that macro's read port then reads all ones until armed falls.
package itp_macro_fault;
  string path = "";
  bit    armed = 1'b0;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] read_word;
  bit          stuck = 1'b0;

  // A write overwrites the word, and an access returns the word as it was
  // before the edge.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      read_word <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  assign rd_out = stuck ? '1 : read_word;

  // The path is searched as text, so that the flattened names of a netlist
  // match as well.
  always @(itp_macro_fault::armed) begin
    string name;
    bit    named;
    name = $sformatf("%m");
    named = 1'b0;
    for (int i = 0; i + itp_macro_fault::path.len() <= name.len(); i++)
      if (itp_macro_fault::path.len() != 0 && name.substr(i, i + itp_macro_fault::path.len() - 1) == itp_macro_fault::path)
        named = 1'b1;
    stuck = itp_macro_fault::armed && named;
  end

endmodule
