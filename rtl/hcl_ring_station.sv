module hcl_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  station_id,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  output logic        reg_read
);

  import hcl_pkg::*;

  localparam logic [4:0] POSITION_WRITE = 5'd5;
  localparam logic [4:0] POSITION_ADDRESS_LAST = 5'd11;
  localparam logic [4:0] POSITION_DATA_FIRST = 5'd12;
  localparam logic [4:0] POSITION_DATA_LAST = 5'd27;
  localparam logic [4:0] POSITION_ACK = 5'd28;

  logic        busy;
  logic        awake;
  logic        discarding;
  logic [4:0]  position;
  logic [2:0]  ring_history;
  logic        skip_frame;
  logic [4:0]  skip_position;
  logic [3:0]  station_shift;
  logic        is_write;
  logic        selected;
  logic [15:0] data_shift;
  logic        out_bit;

  logic in_station;
  logic in_address;
  logic in_data;
  logic reading;

  // frame position of the bit now on ring_in
  assign in_station = busy && (position < POSITION_WRITE);
  assign in_address = busy && (position > POSITION_WRITE) && (position <= POSITION_ADDRESS_LAST);
  assign in_data = busy && (position >= POSITION_DATA_FIRST) && (position <= POSITION_DATA_LAST);
  assign reading = selected && !is_write;

  // ring_in is kept over the last three edges, in reset or not, so that a frame that starts while the
  // synchronizer still holds the station is passed over whole at its first edge out of reset. The oldest bit
  // kept is that frame's start bit, because ring_in idles while the pin holds the reset.
  always_ff @(posedge ring_clk) begin
    ring_history <= {ring_history[1:0], ring_in};
  end

  assign skip_frame = !awake && (ring_history != '0);

  always_comb begin
    if (ring_history[2]) begin
      skip_position = 5'd4;
    end else if (ring_history[1]) begin
      skip_position = 5'd3;
    end else begin
      skip_position = 5'd2;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      awake <= 1'b0;
      busy <= 1'b0;
      discarding <= 1'b0;
      position <= '0;
    end else begin
      awake <= 1'b1;
      if (busy) begin
        if (position == POSITION_ACK) begin
          busy <= 1'b0;
          discarding <= 1'b0;
          position <= '0;
        end else begin
          position <= position + 5'd1;
        end
      end else if (skip_frame) begin
        busy <= 1'b1;
        discarding <= 1'b1;
        position <= skip_position;
      end else if (ring_in) begin
        busy <= 1'b1;
        position <= 5'd1;
      end
    end
  end

  // header fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      station_shift <= '0;
      is_write <= 1'b0;
      selected <= 1'b0;
      reg_addr <= '0;
    end else begin
      if (in_station) begin
        station_shift <= {station_shift[2:0], ring_in};
      end
      if (busy && position == POSITION_WRITE) begin
        is_write <= ring_in;
        selected <= !discarding
                    && ((station_shift == station_id) || ((station_shift == STATION_BROADCAST) && ring_in));
      end else if (!busy) begin
        selected <= 1'b0;
      end
      if (in_address) begin
        reg_addr <= {reg_addr[4:0], ring_in};
      end
    end
  end

  // data bits
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_shift <= '0;
    end else if (reg_read) begin
      data_shift <= {reg_rdata[14:0], 1'b0};
    end else if (in_data) begin
      data_shift <= {data_shift[14:0], ring_in};
    end
  end

  assign reg_wdata = data_shift;
  assign reg_read = busy && (position == POSITION_DATA_FIRST) && reading;
  assign reg_write = busy && (position == POSITION_ACK) && selected && is_write;

  // outgoing bit
  always_comb begin
    out_bit = ring_in;
    if (skip_frame || discarding) begin
      out_bit = 1'b0;
    end else if (reg_read) begin
      out_bit = reg_rdata[15];
    end else if (in_data && reading) begin
      out_bit = data_shift[15];
    end else if (busy && position == POSITION_ACK && selected) begin
      out_bit = 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= out_bit;
    end
  end

endmodule
