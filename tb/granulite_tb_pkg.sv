// Testbench package

`timescale 1ns / 1ps

package granulite_tb_pkg;

  // stuck cell for the SRAM models
  bit    stuck_enable  = 1'b0;
  string stuck_macro   = "";
  int    stuck_bit     = 0;
  bit    stuck_value   = 1'b0;
  int    stuck_address = 0;

  function automatic bit path_contains(string path, string part);
    int length;
    length = part.len();
    if (length == 0)
      return 1'b0;
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Apply the stuck cell to one word read from the macro at this path
  function automatic logic [63:0] apply_stuck(string path, int address, logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (stuck_enable && address == stuck_address && path_contains(path, stuck_macro))
      result[stuck_bit] = stuck_value;
    return result;
  endfunction

endpackage
