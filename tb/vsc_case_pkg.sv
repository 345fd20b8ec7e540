`timescale 1ns/1ps
package vsc_case_pkg;

  import vsc_tb_pkg::*;

  // One pass of the reference model with the records it expects at checkpoints
  class vsc_case;

    string       name;
    int          bin_count = 0;                  // from the settings file's BINS comment
    logic [31:0] cfg[$];
    logic [63:0] prim[$];
    logic [39:0] exp_addr[$];
    logic [31:0] exp_data[$];
    int          ckpt_count[$];                  // primitives before the preemption
    int          ckpt_first[$];                  // first word of each record
    int          ckpt_size[$];
    logic [39:0] ckpt_addr[$];
    logic [31:0] ckpt_data[$];
    int          race_index[$];                  // primitive that completes two lines in one bank
    logic [39:0] race_first[$];                  // line the round robin writes first
    logic [39:0] race_second[$];

    function new(string name);
      this.name = name;
    endfunction

    // FILE READING
    static function int read_lines(string path, ref string lines[$], ref string comments[$]);
      int fd;
      string line;
      fd = $fopen(path, "r");
      if (fd == 0)
        return -1;
      while ($fgets(line, fd) != 0) begin
        line = trim(line);
        if (line.len() >= 2 && line.substr(0, 1) == "//")
          comments.push_back(line);
        else if (line.len() > 0)
          lines.push_back(line);
      end
      $fclose(fd);
      return lines.size();
    endfunction

    static function string trim(string text);
      int first = 0;
      int last = text.len() - 1;
      while (first <= last && (text[first] == " " || text[first] == "\t"))
        first++;
      while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t"))
        last--;
      if (last < first)
        return "";
      return text.substr(first, last);
    endfunction

    function bit load(string directory);
      string lines[$];
      string comments[$];
      string prefix = {directory, "/", name};
      logic [71:0] value;

      if (read_lines({prefix, ".cfg.hex"}, lines, comments) < 10) begin
        fail($sformatf("case %s: settings file missing or short", name));
        return 0;
      end
      foreach (lines[i]) begin
        void'($sscanf(lines[i], "%h", value));
        cfg.push_back(value[31:0]);
      end
      foreach (comments[i])
        void'($sscanf(comments[i], "// BINS %d", bin_count));

      lines.delete();
      if (read_lines({prefix, ".prim.hex"}, lines, comments) < 1) begin
        fail($sformatf("case %s: primitive file missing", name));
        return 0;
      end
      foreach (lines[i]) begin
        void'($sscanf(lines[i], "%h", value));
        prim.push_back(value[63:0]);
      end

      lines.delete();
      if (read_lines({prefix, ".exp.hex"}, lines, comments) < 1) begin
        fail($sformatf("case %s: expected image missing", name));
        return 0;
      end
      foreach (lines[i]) begin
        void'($sscanf(lines[i], "%h", value));
        exp_addr.push_back(value[71:32]);
        exp_data.push_back(value[31:0]);
      end

      // A count line has 8 digits and a record word 18.
      lines.delete();
      if (read_lines({prefix, ".ckpt.hex"}, lines, comments) > 0) begin
        foreach (lines[i]) begin
          void'($sscanf(lines[i], "%h", value));
          if (lines[i].len() <= 8) begin
            ckpt_count.push_back(int'(value[31:0]));
            ckpt_first.push_back(ckpt_addr.size());
            ckpt_size.push_back(0);
          end else if (ckpt_count.size() > 0) begin
            ckpt_addr.push_back(value[71:32]);
            ckpt_data.push_back(value[31:0]);
            ckpt_size[ckpt_size.size() - 1]++;
          end
        end
      end

      lines.delete();
      if (read_lines({prefix, ".race.hex"}, lines, comments) > 0) begin
        foreach (lines[i]) begin
          int          index;
          logic [39:0] first;
          logic [39:0] second;
          if ($sscanf(lines[i], "%h %h %h", index, first, second) != 3) begin
            fail($sformatf("case %s: race line '%s'", name, lines[i]));
            return 0;
          end
          race_index.push_back(index);
          race_first.push_back(first);
          race_second.push_back(second);
        end
      end

      if (prim.size() != int'(cfg[8]))
        fail($sformatf("case %s: %0d primitives, settings say %0d", name, prim.size(), cfg[8]));
      if (exp_addr.size() != int'(cfg[9]))
        fail($sformatf("case %s: %0d expected words, settings say %0d", name, exp_addr.size(), cfg[9]));
      return 1;
    endfunction

    // SETTINGS
    function logic [39:0] ckpt_base();
      return {cfg[6][7:0], cfg[5][31:6], 6'b0};
    endfunction

    function int primitives();
      return prim.size();
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      if (address >= REG_STREAM_BASE_LO && address <= REG_WINDOW)
        return cfg[address - REG_STREAM_BASE_LO];
      return 32'b0;
    endfunction

    // Record size in bytes for a design of the given size
    function int ckpt_bytes(int design_bins);
      return 64 + 12 * design_bins;
    endfunction

    function int find_ckpt(int count);
      foreach (ckpt_count[i])
        if (ckpt_count[i] == count)
          return i;
      return -1;
    endfunction

  endclass

endpackage
