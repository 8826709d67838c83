module hcl_model_tb;

  import hcl_model_pkg::*;

  hcl_model model;
  int errors = 0;
  bit [23:0] hits[REGIONS];

  // one edge with hits in the regions of mask
  task automatic edge_with(bit [15:0] mask);
    model.process(mask, hits, mask);
  endtask

  task automatic quiet(int edges);
    for (int index = 0; index < edges; index++)
      model.process('0, hits, '0);
  endtask

  task automatic expect_hit(string name, int region, int label, bit [63:0] merges[$]);
    bit [63:0] seen[$];
    seen = model.result_merges[region];
    if (model.result_label[region] != label) begin
      $display("model check %s: region %0d label %0d, expected %0d", name, region, model.result_label[region], label);
      errors++;
    end
    if (seen.size() != merges.size()) begin
      $display("model check %s: region %0d gave %0d merges, expected %0d", name, region, seen.size(), merges.size());
      errors++;
      foreach (seen[index])
        $display("  got %016h", seen[index]);
      return;
    end
    foreach (merges[index]) begin
      int found[$];
      found = seen.find_first_index(word) with (word == merges[index]);
      if (found.size() == 0) begin
        $display("model check %s: region %0d missing merge %016h", name, region, merges[index]);
        errors++;
      end
    end
  endtask

  task automatic single(string name, int region, bit [23:0] hit, int label, bit [63:0] merges[$] = {});
    hits[region] = hit;
    edge_with(16'(1) << region);
    expect_hit(name, region, label, merges);
  endtask

  initial begin
    model = new();

    // dc 4 addr 5 run 3 and dc 5 addr 11 do not touch
    model.reset();
    model.window_crossings = 4;
    single("shape first", 2, make_hit(4, 5, 3, 10), 0);
    single("shape apart", 2, make_hit(5, 11, 0, 10), 1);
    single("shape touch", 2, make_hit(5, 7, 0, 10), 0);
    single("shape both", 2, make_hit(5, 9, 0, 10), 1, '{merge_word(2, 2, 10, 1, 15'b1, 15'b0)});

    // more than fifteen clusters within the window
    model.reset();
    for (int index = 0; index < 17; index++)
      single($sformatf("labels %0d", index), 0, make_hit(2 * (index % 8), pixel_addr(4 * (index / 8), 0), 0, 20),
             index < 15 ? index : 15);
    single("label 15 neighbor", 0, make_hit(0, pixel_addr(9, 0), 0, 20), 15);
    single("labels free again", 0, make_hit(0, pixel_addr(9, 0), 0, 24), 0);
    if (model.unclustered[0] != 3) begin
      $display("model check unclustered: %0d, expected 3", model.unclustered[0]);
      errors++;
    end

    // an entry W crossings back no longer matches, one W - 1 back does, and a label is free again after W
    model.reset();
    model.window_crossings = 4;
    single("age first", 13, make_hit(3, pixel_addr(40, 0), 0, 30), 0);
    single("age reuse", 13, make_hit(9, pixel_addr(80, 0), 0, 34), 0);
    single("age W", 13, make_hit(3, pixel_addr(41, 0), 0, 34), 1);
    single("age W - 1", 13, make_hit(3, pixel_addr(42, 0), 0, 37), 1);

    // W = 1, region 1 moves on before region 0 arrives
    model.reset();
    model.window_crossings = 1;
    single("lag P", 1, make_hit(0, pixel_addr(10, 0), 0, 100), 0);
    single("lag Q", 1, make_hit(8, pixel_addr(50, 0), 0, 101), 0);
    single("lag H", 0, make_hit(15, pixel_addr(10, 1), 0, 100), 0, '{merge_word(0, 1, 100, 0, 15'b1, 15'b0)});

    // generations of one label, W = 4
    model.reset();
    model.window_crossings = 4;
    single("generation P", 1, make_hit(0, pixel_addr(10, 0), 0, 100), 0);
    single("generation H before", 0, make_hit(15, pixel_addr(10, 1), 0, 102), 0,
           '{merge_word(0, 1, 102, 0, 15'b1, 15'b0)});
    single("generation Q", 1, make_hit(8, pixel_addr(60, 0), 0, 104), 0);

    model.reset();
    single("generation P", 1, make_hit(0, pixel_addr(10, 0), 0, 100), 0);
    single("generation Q", 1, make_hit(0, pixel_addr(20, 0), 0, 104), 0);
    single("generation H after", 0, make_hit(15, pixel_addr(20, 1), 0, 102), 0,
           '{merge_word(0, 1, 102, 0, 15'b0, 15'b1)});

    model.reset();
    single("generation P", 1, make_hit(0, pixel_addr(10, 0), 0, 100), 0);
    single("generation Q", 1, make_hit(0, pixel_addr(12, 0), 0, 104), 0);
    single("generation H both", 0, make_hit(15, 21, 3, 102), 0, '{merge_word(0, 1, 102, 0, 15'b1, 15'b1)});

    model.reset();
    single("generation P", 1, make_hit(0, pixel_addr(10, 0), 0, 100), 0);
    single("generation H1", 0, make_hit(15, pixel_addr(10, 1), 0, 102), 0,
           '{merge_word(0, 1, 102, 0, 15'b1, 15'b0)});
    single("generation Q", 1, make_hit(0, pixel_addr(12, 0), 0, 104), 0);
    single("generation H2", 0, make_hit(15, pixel_addr(11, 1), 0, 102), 0,
           '{merge_word(0, 1, 102, 0, 15'b1, 15'b1)});
    single("generation H3", 0, make_hit(15, pixel_addr(11, 1), 0, 102), 0,
           '{merge_word(0, 1, 102, 0, 15'b1, 15'b1)});

    // a second generation in the target before the first merge, reached one and three crossings later
    for (int later = 0; later < 2; later++) begin
      model.reset();
      single("second P", 2, make_hit(0, pixel_addr(70, 0), 0, 100), 0);
      single("second Q", 2, make_hit(0, pixel_addr(73, 0), 0, 104), 0);
      single("second H1", 1, make_hit(15, pixel_addr(70, 1), 0, 102), 0,
             '{merge_word(1, 2, 102, 0, 15'b1, 15'b0)});
      if (later) begin
        single("second H2 later", 1, make_hit(15, pixel_addr(71, 1), 3, 105), 0,
               '{merge_word(1, 2, 105, 0, 15'b1, 15'b0)});
        single("second H3 repeat", 1, make_hit(15, pixel_addr(72, 1), 0, 105), 0);
      end else begin
        single("second H2", 1, make_hit(15, pixel_addr(71, 1), 3, 103), 0,
               '{merge_word(1, 2, 103, 0, 15'b1, 15'b1)});
      end
    end

    // same-edge pair across the border of partitions 0 and 1
    model.reset();
    model.window_crossings = 2;
    hits[3] = make_hit(15, pixel_addr(30, 1), 0, 50);
    hits[4] = make_hit(0, pixel_addr(31, 0), 0, 51);
    edge_with(16'h0018);
    expect_hit("pair west", 3, 0, '{merge_word(3, 4, 50, 0, 15'b0, 15'b1)});
    expect_hit("pair east", 4, 0, '{});
    single("pair later", 4, make_hit(0, pixel_addr(30, 0), 0, 51), 0, '{merge_word(4, 3, 51, 0, 15'b1, 15'b0)});

    // a window of D hides the hit D + 1 back
    for (int between = DEPTH - 1; between <= DEPTH; between++) begin
      model.reset();
      model.window_crossings = 4;
      single("loss A", 5, make_hit(15, pixel_addr(40, 1), 0, 60), 0);
      for (int index = 0; index < between; index++)
        single("loss filler", 5, make_hit(2, pixel_addr(4 * index, 0), 0, 60), index + 1);
      if (between < DEPTH)
        single("loss B kept", 6, make_hit(0, pixel_addr(40, 0), 0, 60), 0, '{merge_word(6, 5, 60, 0, 15'b1, 15'b0)});
      else
        single("loss B lost", 6, make_hit(0, pixel_addr(40, 0), 0, 60), 0);
    end

    // malformed hits are dropped
    model.reset();
    single("malformed", 7, make_hit(3, 511, 1, 30), 15);
    if (!model.result_malformed[7] || model.malformed[7] != 1) begin
      $display("model check malformed: not counted");
      errors++;
    end
    single("last address", 7, make_hit(3, 510, 1, 30), 0);

    // after hits at 10 and 310, a hit at 11 is a forward step
    model.reset();
    single("jump X", 8, make_hit(2, pixel_addr(5, 0), 0, 10), 0);
    single("jump A", 8, make_hit(6, pixel_addr(5, 0), 0, 10), 1);
    single("jump far", 8, make_hit(10, pixel_addr(100, 0), 0, 310), 0);
    single("jump back", 8, make_hit(6, pixel_addr(5, 0), 0, 11), 0);

    // idle limit clears the window and keeps the labels
    model.reset();
    model.idle_limit = 512;
    single("idle X", 9, make_hit(2, pixel_addr(5, 0), 0, 100), 0);
    single("idle A", 9, make_hit(6, pixel_addr(5, 0), 0, 100), 1);
    quiet(100);
    single("idle short", 9, make_hit(6, pixel_addr(6, 0), 0, 100), 1);
    quiet(600);
    single("idle long", 9, make_hit(6, pixel_addr(6, 0), 0, 100), 2);
    single("idle later", 9, make_hit(2, pixel_addr(5, 0), 0, 104), 0);

    // a limit lowered below the count clears once, and raised again it clears no more
    model.reset();
    model.idle_limit = 400;
    single("lowered X", 9, make_hit(2, pixel_addr(40, 0), 0, 40), 0);
    single("lowered E", 9, make_hit(12, pixel_addr(180, 0), 0, 40), 1);
    quiet(236);
    model.idle_limit = 60;
    quiet(1);
    model.idle_limit = 400;
    quiet(400);
    if (model.idle_clears != REGIONS) begin
      $display("model check lowered limit: %0d idle clears, expected one in each region", model.idle_clears);
      errors++;
    end
    single("lowered next", 9, make_hit(12, pixel_addr(180, 1), 0, 40), 2);

    // a label seen 256 crossings old stays free
    model.reset();
    single("expiry X", 11, make_hit(2, pixel_addr(5, 0), 0, 0), 0);
    single("expiry Y", 11, make_hit(6, pixel_addr(5, 0), 0, 0), 1);
    single("expiry P", 11, make_hit(10, pixel_addr(100, 0), 0, 200), 0);
    single("expiry Q", 11, make_hit(10, pixel_addr(200, 0), 0, 300), 0);
    single("expiry R", 11, make_hit(12, pixel_addr(50, 0), 0, 1), 0);
    single("expiry S", 11, make_hit(12, pixel_addr(150, 0), 0, 1), 1);

    // repeated own merge
    model.reset();
    single("repeat A", 10, make_hit(2, pixel_addr(10, 0), 0, 200), 0);
    single("repeat B", 10, make_hit(2, pixel_addr(12, 0), 0, 200), 1);
    single("repeat C", 10, make_hit(2, pixel_addr(11, 0), 0, 200), 0, '{merge_word(10, 10, 200, 0, 15'b10, 15'b0)});
    single("repeat D", 10, make_hit(2, pixel_addr(11, 0), 0, 200), 0);
    single("repeat E", 10, make_hit(8, pixel_addr(50, 0), 0, 200), 2);
    single("repeat F", 10, make_hit(2, pixel_addr(11, 1), 0, 200), 0);
    single("repeat G", 10, make_hit(2, pixel_addr(11, 1), 0, 201), 0, '{merge_word(10, 10, 201, 0, 15'b10, 15'b0)});

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL model checks: %0d errors", errors);
    $finish;
  end

endmodule
