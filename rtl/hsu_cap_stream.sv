// Cap stream

module hsu_cap_stream
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  hsu_config_t config_set,

  input  logic        update_start,
  input  logic        update_done,

  output logic        cap_valid,
  output logic [31:0] cap_data,
  input  logic        cap_ready,

  output logic        caps_req,
  output logic [8:0]  caps_addr,
  input  logic        caps_gnt,
  input  logic        caps_rvalid,
  input  logic [31:0] caps_rdata,

  output logic        ev_restart
);

  // clamp the zone grid to the memory layout
  logic [4:0] last_zone_col;
  logic [4:0] last_zone_row;

  always_comb begin
    if (config_set.zone_cols == 6'd0) begin
      last_zone_col = 5'd0;
    end else if (config_set.zone_cols > 6'd32) begin
      last_zone_col = 5'd31;
    end else begin
      last_zone_col = 5'(config_set.zone_cols - 6'd1);
    end
    if (config_set.zone_rows == 5'd0) begin
      last_zone_row = 5'd0;
    end else if (config_set.zone_rows > 5'd18) begin
      last_zone_row = 5'd17;
    end else begin
      last_zone_row = config_set.zone_rows - 5'd1;
    end
  end

  // track the stream
  logic        active;
  logic        read_wait;
  logic        word_valid;
  logic [29:0] word;
  logic [4:0]  grid_last_col;
  logic [4:0]  grid_last_row;
  logic [9:0]  zone;
  logic [4:0]  col;
  logic [4:0]  row;
  logic [1:0]  field;
  logic [8:0]  row_addr;

  // Keep the load term as a net of its own. cap_ready arrives 7.3 ns into
  // the period, and synthesis otherwise merges it deep into the counters'
  // next-state logic; as a kept net it only enables the registers.
  (* keep *) logic load;
  logic        row_end;
  logic        grid_end;
  logic        word_end;
  logic [9:0]  cap;

  assign load = active & word_valid & (~cap_valid | cap_ready) & ~update_start;
  assign row_end = (col == grid_last_col);
  assign grid_end = row_end & (row == grid_last_row);
  assign word_end = row_end | (field == 2'd2);

  always_comb begin
    case (field)
      2'd0: cap = word[9:0];
      2'd1: cap = word[19:10];
      default: cap = word[29:20];
    endcase
  end

  // Compute the next counts apart from load, for the same reason. Merged,
  // synthesis turned each increment under load into an add of load, with
  // cap_ready on the carry chain.
  (* keep *) logic [9:0] zone_next;
  (* keep *) logic [4:0] col_next;
  (* keep *) logic [4:0] row_next;
  (* keep *) logic [1:0] field_next;
  (* keep *) logic [8:0] row_addr_next;
  (* keep *) logic [8:0] caps_addr_next;

  assign zone_next = zone + 10'd1;
  assign col_next = col + 5'd1;
  assign row_next = row + 5'd1;
  assign field_next = field + 2'd1;
  assign row_addr_next = row_addr + 9'd11;
  assign caps_addr_next = caps_addr + 9'd1;

  // request the word of the next beat
  assign caps_req = active & ~word_valid & ~read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_wait <= 1'b0;
      word_valid <= 1'b0;
      cap_valid <= 1'b0;
      ev_restart <= 1'b0;
    end else begin
      ev_restart <= update_start & active;

      // start at zone 0 after an update; stop at the next one
      if (update_done) begin
        active <= 1'b1;
        word_valid <= 1'b0;
      end else if (update_start) begin
        active <= 1'b0;
      end else if (load & grid_end) begin
        active <= 1'b0;
      end

      // fetch the cap word
      if (caps_req & caps_gnt) begin
        read_wait <= 1'b1;
      end else if (caps_rvalid) begin
        read_wait <= 1'b0;
      end
      if (caps_rvalid & read_wait) begin
        word_valid <= 1'b1;
      end else if (load & word_end) begin
        word_valid <= 1'b0;
      end

      // hold each beat until it is taken
      if (load) begin
        cap_valid <= 1'b1;
      end else if (cap_ready) begin
        cap_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (caps_rvalid & read_wait) begin
      word <= caps_rdata[29:0];
    end
    if (load) begin
      cap_data <= {(zone == 10'd0), grid_end, 4'b0000, zone, 6'b000000, cap};
    end
  end

  // step through the grid in zone order
  always_ff @(posedge clk) begin
    if (update_done) begin
      grid_last_col <= last_zone_col;
      grid_last_row <= last_zone_row;
      zone <= 10'd0;
      col <= 5'd0;
      row <= 5'd0;
      field <= 2'd0;
      row_addr <= 9'd0;
      caps_addr <= 9'd0;
    end else if (load) begin
      zone <= zone_next;
      if (row_end) begin
        col <= 5'd0;
        row <= row_next;
        field <= 2'd0;
        row_addr <= row_addr_next;
        caps_addr <= row_addr_next;
      end else begin
        col <= col_next;
        if (field == 2'd2) begin
          field <= 2'd0;
          caps_addr <= caps_addr_next;
        end else begin
          field <= field_next;
        end
      end
    end
  end

endmodule
