// =============================================================================
// sram_fault_pkg.sv
// Stuck-at fault injection for the SRAM macro model
// =============================================================================

package sram_fault_pkg;

  // Fault site, set by the testbench. Macro -1 means no fault.
  int fault_macro   = -1;
  int fault_address = 0;
  int fault_bit     = 0;
  bit fault_value   = 1'b0;

  // Rule violations seen by any macro model, for the testbench verdict
  int violations    = 0;

  function automatic void clear_fault();
    fault_macro = -1;
  endfunction

  function automatic void inject_fault(int macro, int address, int bit_index, bit value);
    fault_macro   = macro;
    fault_address = address;
    fault_bit     = bit_index;
    fault_value   = value;
  endfunction

  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  // Decimal number starting at position start, -1 if there is none
  function automatic int number_at(string text, int start);
    int value;
    value = -1;
    for (int i = start; i < text.len(); i++) begin
      if (!is_digit(text.getc(i))) begin
        break;
      end
      value = (value < 0 ? 0 : value * 10) + (int'(text.getc(i)) - 48);
    end
    return value;
  endfunction

  // Position of the last occurrence of pattern in text, -1 if absent
  function automatic int last_match(string text, string pattern);
    int position;
    position = -1;
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        position = i;
      end
    end
    return position;
  endfunction

  // Macro number from an instance path
  // u_win_N is N, u_cur_N is 8 + N and u_nv_N is 12 + N, which is the MBIST
  // and status order. A path without these names takes the last generate
  // index in it, so that a loop of wrappers in a unit bench also works.
  function automatic int macro_index(string path);
    int position;
    int number;

    position = last_match(path, "u_win_");
    if (position >= 0) begin
      number = number_at(path, position + 6);
      if (number >= 0) begin
        return number;
      end
    end

    position = last_match(path, "u_cur_");
    if (position >= 0) begin
      number = number_at(path, position + 6);
      if (number >= 0) begin
        return 8 + number;
      end
    end

    position = last_match(path, "u_nv_");
    if (position >= 0) begin
      number = number_at(path, position + 5);
      if (number >= 0) begin
        return 12 + number;
      end
    end

    position = last_match(path, "[");
    if (position >= 0) begin
      return number_at(path, position + 1);
    end
    return -1;
  endfunction

endpackage
