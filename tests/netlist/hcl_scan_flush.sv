`timescale 1ns/1ps

module hcl_scan_flush #(
  parameter int CHAINS = 16
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 48;

  int length [CHAINS] = '{default: 0};
  int failures = 0;

  initial
    scan_in = '0;

  // lines as the scan stitch writes them: chain NUMBER CLOCK LENGTH FIRST LAST
  // a level that holds copies of a partition reads its file once with copies and stride set
  task automatic read_lengths(string path, int copies = 1, int stride = 0);
    int file;
    string line;
    int number;
    string domain;
    int chain_length;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan flush: can't read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "chain %d %s %d", number, domain, chain_length) != 3 || chain_length <= 0)
        $fatal(1, "scan flush: unreadable line in %s: %s", path, line);
      for (int copy = 0; copy < copies; copy++) begin
        if (number + copy * stride >= CHAINS)
          $fatal(1, "scan flush: chain %0d of %s is past scan_in[%0d]", number, path, CHAINS - 1);
        if (length[number + copy * stride] != 0)
          $fatal(1, "scan flush: chain %0d is listed twice", number + copy * stride);
        length[number + copy * stride] = chain_length;
      end
    end
    $fclose(file);
  endtask

  // each chain gets its own random stream, so a chain of the wrong length or one that is joined to
  // another can't pass; bits go in and are read between the rising edges
  task automatic run();
    int longest;
    int cycles;
    int checked;
    bit sent [CHAINS][$];
    logic received [CHAINS][$];

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0)
        $fatal(1, "scan flush: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(1'($urandom_range(1)));
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - length[chain]])
          break;
        checked++;
      end
      if (checked == cycles - length[chain])
        continue;
      failures++;
      // the delay at which the stream does arrive, if any, tells a wrong length from a broken chain
      begin
        int found;
        found = 0;
        for (int delay = 1; delay < cycles - 8 && found == 0; delay++) begin
          bit aligned;
          aligned = 1;
          for (int cycle = delay; cycle < cycles && aligned; cycle++)
            aligned = received[chain][cycle] === sent[chain][cycle - delay];
          if (aligned)
            found = delay;
        end
        if (found != 0)
          $display("scan flush: chain %0d FAIL: the stream arrives after %0d shifts, expected %0d", chain,
                   found, length[chain]);
        else
          $display("scan flush: chain %0d FAIL: bit %0d of %0d differs (%b, sent %b), no delay matches",
                   chain, checked, cycles - length[chain], received[chain][length[chain] + checked],
                   sent[chain][checked]);
      end
    end
    $display("scan flush: %0d chains of up to %0d flops, each read for at least %0d shifts past its length, %0d failed",
             CHAINS, longest, MARGIN, failures);
  endtask

endmodule
