package seg_bench_pkg;

  localparam int LIVE_LABELS = 512;

  class bench_case;
    string       name;
    string       folder;
    logic [63:0] regs[$];
    logic [63:0] regs_next[$];
    logic [18:0] beats[$];          // {tlast, tuser, tdata}
    logic [32:0] rec[$];            // {tlast, tdata}
    logic [32:0] tag[$];
    logic [31:0] meta[11];
    string       problems[$];

    function new(string root, string case_name);
      logic [63:0] values[$];
      name = case_name;
      folder = {root, "/", case_name};
      void'(read_hex("regs.hex", regs, 1'b1));
      void'(read_hex("regs_next.hex", regs_next, 1'b0));
      void'(read_hex("beats.hex", values, 1'b1));
      foreach (values[i]) begin
        beats.push_back(values[i][18:0]);
      end
      void'(read_hex("rec.hex", values, 1'b1));
      foreach (values[i]) begin
        rec.push_back(values[i][32:0]);
      end
      void'(read_hex("tag.hex", values, 1'b1));
      foreach (values[i]) begin
        tag.push_back(values[i][32:0]);
      end
      void'(read_hex("meta.hex", values, 1'b1));
      foreach (meta[i]) begin
        meta[i] = i < values.size() ? values[i][31:0] : 32'h0;
      end

      // The files must agree with each other and with the block as built.
      if (meta[0] != beats.size() || meta[1] != rec.size() || meta[2] != tag.size()) begin
        problems.push_back($sformatf("meta.hex gives %0d/%0d/%0d beats, the files hold %0d/%0d/%0d", meta[0], meta[1],
                                     meta[2], beats.size(), rec.size(), tag.size()));
      end
      if (meta[8] != LIVE_LABELS) begin
        problems.push_back($sformatf("made for %0d live labels, the block has %0d", meta[8], LIVE_LABELS));
      end
    endfunction

    function bit read_hex(string file, ref logic [63:0] values[$], input bit needed);
      int          fd;
      string       line;
      logic [63:0] value;
      values = {};
      fd = $fopen({folder, "/", file}, "r");
      if (fd == 0) begin
        if (needed) begin
          problems.push_back($sformatf("no readable %s/%s", folder, file));
        end
        return 1'b0;
      end
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%h", value) == 1) begin
          values.push_back(value);
        end
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    function int lines();
      int count;
      count = 0;
      foreach (beats[i]) begin
        count += beats[i][18];
      end
      return count;
    endfunction
  endclass

endpackage
