// Fault selection for the SRAM simulation models, set by the testbench.
package vsc_sram_fault_pkg;

  int fault_macro = -1;    // 0 to 19 as in MBIST_STATUS, -1 for none
  int fault_row   = 0;
  int fault_bit   = 0;
  bit fault_value = 1'b1;  // the bit reads as this value whatever was written

  // Instance name fragment that identifies each macro in the model's own path
  function automatic string macro_fragment(int number);
    case (number)
      16:      return "u_arbiter.u_live.";
      17:      return "u_arbiter.u_snapshot.";
      18:      return "u_ckpt.g_stage[0].";
      19:      return "u_ckpt.g_stage[1].";
      default: return $sformatf("g_group[%0d].", number);
    endcase
  endfunction

  function automatic bit contains(string text, string fragment);
    for (int i = 0; i + fragment.len() <= text.len(); i++) begin
      if (text.substr(i, i + fragment.len() - 1) == fragment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Macro number of a model instance, or -1 if its path matches none
  function automatic int macro_number(string path);
    for (int number = 0; number < 20; number++) begin
      if (contains(path, macro_fragment(number))) begin
        return number;
      end
    end
    return -1;
  endfunction

  function automatic bit faulty(int number, int row);
    return number >= 0 && number == fault_macro && row == fault_row;
  endfunction

endpackage
