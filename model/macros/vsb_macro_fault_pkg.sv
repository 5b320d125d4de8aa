package vsb_macro_fault_pkg;

  // stuck bits, set by the testbench
  bit fault_enable = 1'b0;
  string fault_instance = "";
  int fault_address = 0;
  logic [63:0] fault_mask = '0;
  logic [63:0] fault_value = '0;

  // the instance matches when its path ends in fault_instance, for example "g_bank[3].u_depth_bank.u_ram"
  function automatic bit fault_selects(string path, int address);
    int start;
    if (!fault_enable || address != fault_address || fault_instance.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - fault_instance.len();
    return path.substr(start, path.len() - 1) == fault_instance;
  endfunction

  function automatic logic [63:0] read_word(string path, int address, logic [63:0] word);
    if (fault_selects(path, address)) begin
      return word & ~fault_mask | fault_value & fault_mask;
    end
    return word;
  endfunction

endpackage
