// Chamfer distance transform

module hsu_distance
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  hsu_config_t config_set,

  input  logic        frame_start,
  input  logic        update_start,
  input  logic        update_abandon,
  input  logic        update_done,

  input  logic        dil_valid,
  input  logic [6:0]  dil_row,
  input  logic [6:0]  dil_col,
  input  logic [9:0]  dil_level,

  output logic        bwd_valid,
  output logic [6:0]  bwd_row,
  output logic [6:0]  bwd_col,
  output logic [3:0]  bwd_dist,
  output logic        bwd_last,
  input  logic        bwd_stall,

  input  logic        map_req,
  input  logic [9:0]  map_addr,
  output logic        map_rvalid,
  output logic [31:0] map_rdata,

  output logic        dist0_cs,
  output logic        dist0_we,
  output logic [3:0]  dist0_wmask,
  output logic [8:0]  dist0_addr,
  output logic [31:0] dist0_wdata,
  input  logic [31:0] dist0_rdata,

  output logic        dist1_cs,
  output logic        dist1_we,
  output logic [3:0]  dist1_wmask,
  output logic [8:0]  dist1_addr,
  output logic [31:0] dist1_wdata,
  input  logic [31:0] dist1_rdata,

  output logic        dist2_cs,
  output logic        dist2_we,
  output logic [3:0]  dist2_wmask,
  output logic [8:0]  dist2_addr,
  output logic [31:0] dist2_wdata,
  input  logic [31:0] dist2_rdata,

  output logic        dist3_cs,
  output logic        dist3_we,
  output logic [3:0]  dist3_wmask,
  output logic [8:0]  dist3_addr,
  output logic [31:0] dist3_wdata,
  input  logic [31:0] dist3_rdata
);

  // add with saturation at 15
  function automatic logic [3:0] saturate(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[4] ? 4'hf : sum[3:0];
  endfunction

  // take the smaller distance
  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    return (b < a) ? b : a;
  endfunction

  // find the word of a cell row
  function automatic logic [9:0] word_address(input logic [6:0] row, input logic [3:0] word);
    return 10'({row, word} - {4'b0000, row});
  endfunction

  // derive the frame size
  logic [6:0] last_col;
  logic [3:0] last_word;
  logic [6:0] pad_col;
  logic [6:0] last_row;

  assign last_col = config_set.width_cells - 7'd1;
  assign last_word = last_col[6:3];
  assign pad_col = {last_word, 3'b111};
  assign last_row = 7'((config_set.height_units - 8'd1) >> 1);

  // gate the pass clock
  logic gclk;
  logic gate_enable;

  hsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic restart;
  assign restart = frame_start | update_abandon;

  // keep the pass state on the gated clock
  logic        bwd_mode;
  logic        update_running;
  logic        fwd_done;
  logic        fwd_turn;
  logic [6:0]  fwd_row;

  logic        in_valid;
  logic [6:0]  in_row;
  logic [6:0]  in_col;
  logic        in_seed;

  logic        pos_live;
  logic        turn_pending;
  logic        pass_bottom;
  logic [6:0]  pos_row;
  logic [6:0]  pos_col;

  logic [31:0] near_cur;
  logic [31:0] near_next;
  logic [3:0]  near_edge;
  logic        near_next_valid;
  logic        near_req;
  logic        near_more;
  logic [6:0]  near_read_row;
  logic [3:0]  near_read_word;

  logic [31:0] f_cur;
  logic [31:0] f_next;
  logic        f_next_valid;
  logic        f_req;
  logic        f_more;
  logic [6:0]  f_read_row;
  logic [3:0]  f_read_word;

  logic [31:0] head;
  logic        head_valid;
  logic [31:0] out_word;

  logic        s1_valid;
  logic [3:0]  s1_base;
  logic [3:0]  s1_left;
  logic [3:0]  s1_mid;
  logic [3:0]  s1_right;
  logic [6:0]  s1_row;
  logic [6:0]  s1_col;
  logic        s1_first;
  logic        s1_virtual;
  logic        s1_word_end;
  logic        s1_head;

  logic        s2_valid;
  logic [3:0]  s2_pre;
  logic [6:0]  s2_row;
  logic [6:0]  s2_col;
  logic        s2_first;
  logic        s2_virtual;
  logic        s2_word_end;
  logic        s2_head;

  logic        s3_valid;
  logic [3:0]  loop_dist;
  logic [6:0]  s3_row;
  logic [6:0]  s3_col;
  logic        s3_virtual;
  logic        s3_word_end;
  logic        s3_head;
  logic        assemble_valid;

  logic        access_valid;
  logic        access_we;
  logic        access_near;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  logic        read1_valid;
  logic        read1_near;
  logic [1:0]  read1_macro;
  logic        read2_valid;
  logic        read2_near;
  logic [1:0]  read2_macro;

  // keep the map port on the free clock
  logic        map_bank;
  logic        map_read1;
  logic [1:0]  map_macro1;
  logic        map_read2;
  logic [1:0]  map_macro2;

  // hold the pipeline while u_zone refuses a cell
  logic advance;
  assign bwd_valid = s3_valid & bwd_mode & ~s3_virtual;
  assign advance = ~(bwd_valid & bwd_stall);

  // pick the cell to issue
  logic       fwd_issue;
  logic       bwd_issue;
  logic       issue;
  logic       word_ready;
  logic [6:0] issue_row;
  logic [6:0] issue_col;
  logic [2:0] nibble;
  logic       near_none;
  logic       issue_virtual;
  logic       issue_first;
  logic       issue_word_end;
  logic       issue_head;
  logic       word_change;

  assign word_ready = (pos_col[2:0] != 3'd0) | (pos_col == 7'd0) | (f_next_valid & (near_next_valid | near_none));
  assign fwd_issue = ~bwd_mode & in_valid & ~fwd_turn;
  assign bwd_issue = bwd_mode & pos_live & ~turn_pending & word_ready;
  assign issue = (fwd_issue | bwd_issue) & advance;

  assign issue_row = bwd_mode ? pos_row : in_row;
  assign issue_col = bwd_mode ? pos_col : in_col;
  assign nibble = issue_col[2:0];
  assign near_none = bwd_mode ? (pos_row == last_row) : (in_row == 7'd0);
  assign issue_virtual = bwd_mode & (pos_col > last_col);
  assign issue_first = bwd_mode ? (pos_col == pad_col) : (in_col == 7'd0);
  assign issue_word_end = bwd_mode ? (nibble == 3'd0) : ((nibble == 3'd7) | (in_col == last_col));
  assign issue_head = bwd_mode ? (issue_col[6:3] == last_word) : (issue_col[6:3] == 4'd0);
  assign word_change = bwd_mode ? ((nibble == 3'd0) & (pos_col != 7'd0)) : ((nibble == 3'd7) & (in_col != last_col));

  // select the adjacent-row neighbours
  // The vector holds cells 8k-1 to 8k+8 around word k in both directions.
  logic [39:0] near_vector;
  logic [3:0]  near_low;
  logic [3:0]  near_high;
  logic [3:0]  left_raw;
  logic [3:0]  mid_raw;
  logic [3:0]  right_raw;
  logic [3:0]  base_raw;
  logic        mask_all;
  logic        mask_left;
  logic        mask_right;

  assign near_low = bwd_mode ? near_next[31:28] : near_edge;
  assign near_high = bwd_mode ? near_edge : near_next[3:0];
  assign near_vector = {near_high, near_cur, near_low};
  assign left_raw = near_vector[{1'b0, nibble, 2'b00} +: 4];
  assign mid_raw = near_vector[{1'b0, nibble, 2'b00} + 6'd4 +: 4];
  assign right_raw = near_vector[{1'b0, nibble, 2'b00} + 6'd8 +: 4];

  assign mask_all = near_none | issue_virtual;
  assign mask_left = mask_all | (issue_col == 7'd0);
  assign mask_right = mask_all | (issue_col == last_col);

  always_comb begin
    if (issue_virtual) begin
      base_raw = 4'hf;
    end else if (bwd_mode) begin
      base_raw = f_cur[{nibble, 2'b00} +: 4];
    end else begin
      base_raw = in_seed ? 4'h0 : 4'hf;
    end
  end

  // capture the dilation stream
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (restart) begin
      in_valid <= 1'b0;
    end else if (dil_valid) begin
      in_valid <= 1'b1;
    end else if (fwd_issue & advance) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (dil_valid) begin
      in_row <= dil_row;
      in_col <= dil_col;
      in_seed <= (dil_level >= config_set.seed);
    end
  end

  // add the weights in stage 1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (restart) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      s1_base <= base_raw;
      s1_left <= saturate(left_raw | {4{mask_left}}, config_set.weight_b);
      s1_mid <= saturate(mid_raw | {4{mask_all}}, config_set.weight_a);
      s1_right <= saturate(right_raw | {4{mask_right}}, config_set.weight_b);
      s1_row <= issue_row;
      s1_col <= issue_col;
      s1_first <= issue_first;
      s1_virtual <= issue_virtual;
      s1_word_end <= issue_word_end;
      s1_head <= issue_head;
    end
  end

  // take the minimum outside the loop in stage 2
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (restart) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance & s1_valid) begin
      s2_pre <= smaller(smaller(s1_base, s1_left), smaller(s1_mid, s1_right));
      s2_row <= s1_row;
      s2_col <= s1_col;
      s2_first <= s1_first;
      s2_virtual <= s1_virtual;
      s2_word_end <= s1_word_end;
      s2_head <= s1_head;
    end
  end

  // close the loop in stage 3
  // Only this path depends on the previous clock, so it holds just the add,
  // the saturation and a two-way minimum.
  logic load_s3;
  assign load_s3 = advance & s2_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      assemble_valid <= 1'b0;
    end else if (restart) begin
      s3_valid <= 1'b0;
      assemble_valid <= 1'b0;
    end else begin
      if (advance) begin
        s3_valid <= s2_valid;
      end
      assemble_valid <= load_s3;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_s3) begin
      loop_dist <= s2_first ? s2_pre : smaller(s2_pre, saturate(loop_dist, config_set.weight_a));
      s3_row <= s2_row;
      s3_col <= s2_col;
      s3_virtual <= s2_virtual;
      s3_word_end <= s2_word_end;
      s3_head <= s2_head;
    end
  end

  assign bwd_row = s3_row;
  assign bwd_col = s3_col;
  assign bwd_dist = loop_dist;
  assign bwd_last = (s3_row == 7'd0) & (s3_col == 7'd0);

  // assemble the output word one clock behind the loop
  logic [31:0] word_next;
  logic        write_now;

  // Pick each nibble by compare rather than a variable part-select write.
  // Yosys writes that write back out as a select at a negative offset,
  // which Verilator does not simulate as written.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      word_next[4*n +: 4] = (s3_col[2:0] == 3'(n)) ? loop_dist : out_word[4*n +: 4];
    end
  end

  assign write_now = assemble_valid & s3_word_end;

  always_ff @(posedge gclk) begin
    if (assemble_valid) begin
      out_word <= word_next;
    end
    if (write_now) begin
      access_wdata <= word_next;
    end
  end

  // pick one memory access per clock
  // The write goes first, then the adjacent row, then the forward values.
  logic       near_block;
  logic       near_go;
  logic       f_go;
  logic [9:0] write_addr;
  logic [9:0] near_addr;
  logic [9:0] f_addr;

  // A row's last word is written after the turn, so its read waits until
  // the row's last cell has passed stage 2 and its write has gone first.
  assign near_block = bwd_mode & ((s1_valid & (s1_col == 7'd0)) | (s2_valid & (s2_col == 7'd0)));
  assign near_go = ~write_now & near_req & ~near_block;
  assign f_go = ~write_now & ~near_go & f_req;

  assign write_addr = word_address(s3_row, s3_col[6:3]);
  assign near_addr = word_address(near_read_row, near_read_word);
  assign f_addr = word_address(f_read_row, f_read_word);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= write_now | near_go | f_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_now | near_go | f_go) begin
      access_we <= write_now;
      access_near <= near_go;
      if (write_now) begin
        access_addr <= write_addr;
      end else if (near_go) begin
        access_addr <= near_addr;
      end else begin
        access_addr <= f_addr;
      end
    end
  end

  // follow reads to their data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else if (restart) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= access_valid & ~access_we;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read1_near <= access_near;
    read1_macro <= {~map_bank, access_addr[9]};
    read2_near <= read1_near;
    read2_macro <= read1_macro;
  end

  logic [31:0] macro_rdata [4];
  logic [31:0] pass_rdata;

  assign macro_rdata[0] = dist0_rdata;
  assign macro_rdata[1] = dist1_rdata;
  assign macro_rdata[2] = dist2_rdata;
  assign macro_rdata[3] = dist3_rdata;
  assign pass_rdata = macro_rdata[read2_macro];

  // sequence the passes
  logic fwd_turn_go;
  logic bwd_start;
  logic bwd_turn_go;
  logic bwd_end;

  assign fwd_turn_go = fwd_turn & ~s1_valid & ~s2_valid & ~assemble_valid;
  assign bwd_start = fwd_done & update_running & ~bwd_mode;
  assign bwd_turn_go = bwd_mode & turn_pending & f_next_valid & (pass_bottom | head_valid);
  assign bwd_end = bwd_mode & ~pos_live & ~turn_pending & ~s1_valid & ~s2_valid & ~s3_valid & ~assemble_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bwd_mode <= 1'b0;
      update_running <= 1'b0;
      fwd_done <= 1'b0;
      fwd_turn <= 1'b0;
      pos_live <= 1'b0;
      turn_pending <= 1'b0;
      pass_bottom <= 1'b0;
    end else if (restart) begin
      bwd_mode <= 1'b0;
      update_running <= 1'b0;
      fwd_done <= 1'b0;
      fwd_turn <= 1'b0;
      pos_live <= 1'b0;
      turn_pending <= 1'b0;
      pass_bottom <= 1'b0;
    end else begin
      if (update_start) begin
        update_running <= 1'b1;
      end

      // end a forward row once its last write is out
      if (fwd_issue & advance & (in_col == last_col)) begin
        fwd_turn <= 1'b1;
      end else if (fwd_turn_go) begin
        fwd_turn <= 1'b0;
        if (fwd_row == last_row) begin
          fwd_done <= 1'b1;
        end
      end

      // start the backward pass below the bottom row
      if (bwd_start) begin
        bwd_mode <= 1'b1;
        fwd_done <= 1'b0;
        pos_live <= 1'b1;
        turn_pending <= 1'b1;
        pass_bottom <= 1'b1;
      end

      // turn to the next row up
      if (bwd_issue & advance & (pos_col == 7'd0)) begin
        if (pos_row == 7'd0) begin
          pos_live <= 1'b0;
        end else begin
          turn_pending <= 1'b1;
        end
      end else if (bwd_turn_go) begin
        turn_pending <= 1'b0;
        pass_bottom <= 1'b0;
      end

      if (bwd_end) begin
        bwd_mode <= 1'b0;
        update_running <= 1'b0;
      end
    end
  end

  // step the backward position
  always_ff @(posedge gclk) begin
    if (fwd_issue & advance) begin
      fwd_row <= in_row;
    end
    if (bwd_turn_go) begin
      pos_row <= pass_bottom ? last_row : pos_row - 7'd1;
      pos_col <= pad_col;
    end else if (bwd_issue & advance) begin
      pos_col <= pos_col - 7'd1;
    end
  end

  // keep the adjacent row around the current word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      near_next_valid <= 1'b0;
      near_req <= 1'b0;
      near_more <= 1'b0;
      head_valid <= 1'b0;
    end else if (restart | bwd_start) begin
      near_next_valid <= 1'b0;
      near_req <= 1'b0;
      near_more <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (fwd_turn_go) begin
        near_next_valid <= 1'b0;
        near_req <= (last_word != 4'd0) & (fwd_row != last_row);
        near_more <= 1'b0;
        head_valid <= 1'b0;
      end else if (bwd_turn_go) begin
        near_next_valid <= 1'b0;
        near_req <= ~pass_bottom & (last_word != 4'd0);
        near_more <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        if (issue & word_change) begin
          near_next_valid <= 1'b0;
          near_req <= near_more & ~near_none;
        end else if (read2_valid & read2_near) begin
          near_next_valid <= 1'b1;
        end
        if (near_go) begin
          near_req <= 1'b0;
          near_more <= bwd_mode ? (near_read_word != 4'd0) : (near_read_word < last_word);
        end
        if (write_now & s3_head) begin
          head_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fwd_turn_go | bwd_turn_go) begin
      near_cur <= head;
      near_edge <= 4'hf;
    end else if (issue & word_change) begin
      near_cur <= near_next;
      near_edge <= bwd_mode ? near_cur[3:0] : near_cur[31:28];
    end
    if (read2_valid & read2_near) begin
      near_next <= pass_rdata;
    end
    if (fwd_turn_go) begin
      near_read_row <= fwd_row;
      near_read_word <= 4'd1;
    end else if (bwd_turn_go) begin
      near_read_row <= pos_row;
      near_read_word <= last_word - 4'd1;
    end else if (near_go) begin
      near_read_word <= bwd_mode ? near_read_word - 4'd1 : near_read_word + 4'd1;
    end
    if (write_now & s3_head) begin
      head <= word_next;
    end
  end

  // prefetch the forward values of the backward pass
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      f_next_valid <= 1'b0;
      f_req <= 1'b0;
      f_more <= 1'b0;
    end else if (restart) begin
      f_next_valid <= 1'b0;
      f_req <= 1'b0;
      f_more <= 1'b0;
    end else if (bwd_start) begin
      f_next_valid <= 1'b0;
      f_req <= 1'b1;
      f_more <= 1'b1;
    end else begin
      if (bwd_turn_go | (bwd_issue & advance & word_change)) begin
        f_next_valid <= 1'b0;
        f_req <= f_more;
      end else if (read2_valid & ~read2_near) begin
        f_next_valid <= 1'b1;
      end
      if (f_go) begin
        f_req <= 1'b0;
        f_more <= (f_read_row != 7'd0) | (f_read_word != 4'd0);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (bwd_turn_go | (bwd_issue & advance & word_change)) begin
      f_cur <= f_next;
    end
    if (read2_valid & ~read2_near) begin
      f_next <= pass_rdata;
    end
    if (bwd_start) begin
      f_read_row <= last_row;
      f_read_word <= last_word;
    end else if (f_go) begin
      if (f_read_word == 4'd0) begin
        f_read_row <= f_read_row - 7'd1;
        f_read_word <= last_word;
      end else begin
        f_read_word <= f_read_word - 4'd1;
      end
    end
  end

  // open the gate for every event and while any work is left
  assign gate_enable = dil_valid | frame_start | update_start | update_abandon
                     | in_valid | s1_valid | s2_valid | s3_valid | assemble_valid
                     | fwd_turn | fwd_done | bwd_mode | access_valid
                     | read1_valid | read2_valid | near_req | f_req;

  // swap the banks after a successful update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_bank <= 1'b0;
    end else if (update_done) begin
      map_bank <= ~map_bank;
    end
  end

  // track map reads to their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read1 <= 1'b0;
      map_read2 <= 1'b0;
    end else begin
      map_read1 <= map_req;
      map_read2 <= map_read1;
    end
  end

  always_ff @(posedge clk) begin
    map_macro1 <= {map_bank, map_addr[9]};
    map_macro2 <= map_macro1;
  end

  assign map_rvalid = map_read2;
  assign map_rdata = macro_rdata[map_macro2];

  // steer each macro to the map reader or to the passes
  logic [3:0] macro_cs;
  logic [3:0] macro_we;
  logic [8:0] macro_addr [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (m[1] == map_bank) begin
        macro_cs[m] = map_req & (map_addr[9] == m[0]);
        macro_we[m] = 1'b0;
        macro_addr[m] = map_addr[8:0];
      end else begin
        macro_cs[m] = access_valid & (access_addr[9] == m[0]);
        macro_we[m] = access_we;
        macro_addr[m] = access_addr[8:0];
      end
    end
  end

  assign dist0_cs = macro_cs[0];
  assign dist0_we = macro_we[0];
  assign dist0_wmask = 4'hf;
  assign dist0_addr = macro_addr[0];
  assign dist0_wdata = access_wdata;

  assign dist1_cs = macro_cs[1];
  assign dist1_we = macro_we[1];
  assign dist1_wmask = 4'hf;
  assign dist1_addr = macro_addr[1];
  assign dist1_wdata = access_wdata;

  assign dist2_cs = macro_cs[2];
  assign dist2_we = macro_we[2];
  assign dist2_wmask = 4'hf;
  assign dist2_addr = macro_addr[2];
  assign dist2_wdata = access_wdata;

  assign dist3_cs = macro_cs[3];
  assign dist3_we = macro_we[3];
  assign dist3_wmask = 4'hf;
  assign dist3_addr = macro_addr[3];
  assign dist3_wdata = access_wdata;

endmodule
