module hcl_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  window_m1,

  input  logic        alloc,
  input  logic [8:0]  alloc_ts,
  input  logic        alloc_jump,
  input  logic        release_all,
  input  logic        force_release,

  input  logic        write_valid,
  input  logic [31:0] write_record,

  output logic        hit_valid,
  output logic [31:0] hit_record,
  input  logic        hit_take,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  localparam int GROUPS = 4;
  localparam int PREFETCH = 4;

  // slot pointers
  logic [7:0] alloc_pointer;
  logic [7:0] write_pointer;
  logic [7:0] fetch_pointer;
  logic [7:0] consume_pointer;
  logic [7:0] release_pointer;

  // hits of one timestamp form a group, newest group first
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0][8:0] group_ts;
  logic [GROUPS-1:0][7:0] group_start;

  logic [GROUPS-1:0]      next_valid;
  logic [GROUPS-1:0][8:0] next_ts;
  logic [GROUPS-1:0][7:0] next_start;
  logic [GROUPS-1:0]      kept_valid;
  logic [GROUPS-1:0][7:0] kept_start;
  logic [7:0]             next_alloc;
  logic [7:0]             next_release;
  logic                   new_group;

  // prefetch
  logic                          read_enable;
  logic [31:0]                   read_data;
  logic                          read_sent;
  logic                          read_held;
  logic [31:0]                   read_register;
  logic [PREFETCH-1:0][31:0]     prefetch;
  logic [1:0]                    prefetch_write;
  logic [1:0]                    prefetch_read;
  logic [2:0]                    prefetch_count;
  logic [2:0]                    prefetch_demand;

  // bist bus, registered again beside the macro because the partition's input registers lie far from it
  logic        local_bist_men;
  logic        local_bist_wen;
  logic        local_bist_ren;
  logic [7:0]  local_bist_addr;
  logic [31:0] local_bist_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_bist_men <= 1'b0;
      local_bist_wen <= 1'b0;
      local_bist_ren <= 1'b0;
    end else begin
      local_bist_men <= bist_men;
      local_bist_wen <= bist_wen;
      local_bist_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    local_bist_addr <= bist_addr;
    local_bist_wdata <= bist_wdata;
  end

  hcl_sram_2p u_sram (
    .clk(clk),
    .write_enable(write_valid),
    .write_addr(write_pointer),
    .write_data(write_record),
    .read_enable(read_enable),
    .read_addr(fetch_pointer),
    .read_data(read_data),
    .bist_mode(bist_mode),
    .bist_men(local_bist_men),
    .bist_wen(local_bist_wen),
    .bist_ren(local_bist_ren),
    .bist_addr(local_bist_addr),
    .bist_wdata(local_bist_wdata)
  );

  // group aging
  // a take moves the start of every group it empties, so the release point never falls behind the head
  always_comb begin
    logic [8:0] age;
    for (int g = 0; g < GROUPS; g++) begin
      age = group_ts[0] - group_ts[g];
      kept_valid[g] = group_valid[g] && (age[8:2] == 7'd0) && (age[1:0] <= window_m1);
      kept_start[g] = (hit_take && group_start[g] == consume_pointer) ? group_start[g] + 8'd1 : group_start[g];
    end
  end

  assign new_group = alloc && (alloc_jump || !group_valid[0] || alloc_ts != group_ts[0]);
  assign next_alloc = alloc_pointer + 8'(alloc);

  always_comb begin
    next_valid = kept_valid;
    next_ts = group_ts;
    next_start = kept_start;
    if (release_all) begin
      next_valid = '0;
    end else if (new_group) begin
      for (int g = GROUPS - 1; g > 0; g--) begin
        next_valid[g] = kept_valid[g-1] && !alloc_jump;
        next_ts[g] = group_ts[g-1];
        next_start[g] = kept_start[g-1];
      end
      next_valid[0] = 1'b1;
      next_ts[0] = alloc_ts;
      next_start[0] = alloc_pointer;
    end
  end

  // released up to the start of the oldest open group
  always_comb begin
    next_release = next_alloc;
    for (int g = 0; g < GROUPS; g++) begin
      if (next_valid[g]) begin
        next_release = next_start[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_ts <= '0;
      group_start <= '0;
      alloc_pointer <= 8'd0;
      release_pointer <= 8'd0;
    end else if (clear) begin
      group_valid <= '0;
      group_ts <= '0;
      group_start <= '0;
      alloc_pointer <= 8'd0;
      release_pointer <= 8'd0;
    end else begin
      group_valid <= next_valid;
      group_ts <= next_ts;
      group_start <= next_start;
      alloc_pointer <= next_alloc;
      release_pointer <= next_release;
    end
  end

  // reads run ahead into the prefetch registers so that a take never waits for the SRAM
  assign prefetch_demand = prefetch_count + 3'(read_sent) + 3'(read_held);
  assign read_enable = !bist_mode && (fetch_pointer != write_pointer) && (prefetch_demand < 3'(PREFETCH));

  // read data goes straight into a register
  always_ff @(posedge clk) begin
    read_register <= read_data;
  end

  assign bist_rdata = read_register;

  always_ff @(posedge clk) begin
    if (read_held) begin
      prefetch[prefetch_write] <= read_register;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      fetch_pointer <= 8'd0;
      consume_pointer <= 8'd0;
      read_sent <= 1'b0;
      read_held <= 1'b0;
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_count <= 3'd0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      fetch_pointer <= 8'd0;
      consume_pointer <= 8'd0;
      read_sent <= 1'b0;
      read_held <= 1'b0;
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 8'(write_valid);
      fetch_pointer <= fetch_pointer + 8'(read_enable);
      consume_pointer <= consume_pointer + 8'(hit_take);
      read_sent <= read_enable;
      read_held <= read_sent;
      prefetch_write <= prefetch_write + 2'(read_held);
      prefetch_read <= prefetch_read + 2'(hit_take);
      prefetch_count <= prefetch_count + 3'(read_held) - 3'(hit_take);
    end
  end

  // only released hits are offered
  assign hit_valid = (prefetch_count != 3'd0) && (release_pointer != consume_pointer || force_release);
  assign hit_record = prefetch[prefetch_read];

  logic [7:0] slots_used;
  assign slots_used = alloc_pointer - consume_pointer;

`ifndef SYNTHESIS
  // the synchronized reset is unknown until its synchronizer has been
  // cleared, so checks start once it has been seen low
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  take_offered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hit_take |-> hit_valid)
    else $error("ring hit taken while none is offered");

  slots_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) slots_used <= 8'(hcl_pkg::RING_LIMIT))
    else $error("ring overflow");

  prefetch_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) prefetch_demand <= 3'(PREFETCH))
    else $error("prefetch overflow");
`endif

endmodule
