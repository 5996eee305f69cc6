// Testbench package

`timescale 1ns / 1ps

package granulite_tb_pkg;

  // stuck cells shared with the SRAM models, at most one per macro
  bit stuck_on [0:11]      = '{default: 1'b0};
  int stuck_address [0:11] = '{default: 0};
  int stuck_bit [0:11]     = '{default: 0};
  bit stuck_value [0:11]   = '{default: 1'b0};

  // copy of the eight tile banks, kept by their SRAM models for tile store checks
  logic [63:0] bank_copy [0:7][0:1023];

  // Return the index of the text part in path, or -1
  function automatic int find_part(string path, string part);
    int length;
    length = part.len();
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == part)
        return i;
    return -1;
  endfunction

  // Return the digit that follows the text part in path, or -1
  function automatic int index_after(string path, string part);
    int position;
    position = find_part(path, part);
    if (position < 0 || position + part.len() >= path.len())
      return -1;
    if (path[position + part.len()] < "0" || path[position + part.len()] > "9")
      return -1;
    return path[position + part.len()] - "0";
  endfunction

  // Number a macro from its instance path as the interface does, or -1
  function automatic int macro_number(string path);
    int index;
    index = index_after(path, "g_bank[");
    if (index >= 0)
      return index;
    index = index_after(path, "g_buffer[");
    if (index >= 0)
      return 9 + index;
    if (find_part(path, "u_display_list") >= 0)
      return 8;
    if (find_part(path, "u_scanout_decoder") >= 0)
      return 11;
    return -1;
  endfunction

endpackage
