// SRAM clock monitor

module sram_clock_monitor (
  input logic clk,
  input logic cs,
  input logic clk0
);

  longint unsigned free_edges = 0;
  longint unsigned accesses = 0;
  longint unsigned clk0_edges = 0;
  longint unsigned extra = 0;
  longint unsigned missed = 0;
  int unsigned cycle_edges = 0;
  bit access = 1'b0;
  bit cycle_open = 1'b0;
  string wrapper;
  string open_name;

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Force the macro clock of the wrapper named by +sram_clock_open to the free
  // clock, so that the check can be seen to fail on a gate that never closes.
  initial begin
    wrapper = parent_of($sformatf("%m"));
    if ($value$plusargs("sram_clock_open=%s", open_name) && ends_with(wrapper, {".", open_name})) begin
      $display("sram_clock: %s clk0 forced to the free clock", wrapper);
      force u_macro.clk0 = clk;
    end
  end

  // count accesses on the free clock
  always @(posedge clk) begin
    free_edges++;
    access = cs;
    if (cs) accesses++;
    cycle_open = 1'b1;
  end

  // count macro clock edges
  always @(posedge clk0) begin
    clk0_edges++;
    cycle_edges++;
  end

  // Compare each cycle at the falling edge, after both rising edges of the
  // time step have been seen in whatever order the simulator took them.
  task automatic close_cycle();
    if (cycle_open) begin
      if (access && cycle_edges == 0) missed++;
      if (cycle_edges > (access ? 1 : 0)) extra++;
    end
    cycle_edges = 0;
    cycle_open = 1'b0;
  endtask

  always @(negedge clk) close_cycle();

  final begin
    close_cycle();
    $display("sram_clock: wrapper %s accesses %0d clk0_edges %0d free_edges %0d extra %0d missed %0d",
             wrapper, accesses, clk0_edges, free_edges, extra, missed);
  end

endmodule

module sram_clock_frames (
  input logic clk_pix,
  input logic pix_in_vs,
  input logic pix_in_de
);

  longint unsigned pix_edges = 0;
  longint unsigned vs_pulses = 0;
  longint unsigned frames = 0;
  bit vs_last = 1'b0;
  bit vs_seen = 1'b0;

  // A frame is counted at its first active clock after a VS pulse, so the
  // blanking that opens a run is not a frame.
  always @(posedge clk_pix) begin
    pix_edges++;
    if (pix_in_vs && !vs_last) begin
      vs_pulses++;
      vs_seen = 1'b1;
    end
    if (pix_in_de && vs_seen) begin
      frames++;
      vs_seen = 1'b0;
    end
    vs_last = pix_in_vs;
  end

  final begin
    $display("sram_clock: top %m clk_pix_edges %0d vs_pulses %0d frames %0d", pix_edges, vs_pulses, frames);
  end

endmodule

// attach to the wrappers and the top
bind hsu_sram_256x32 sram_clock_monitor u_clock_monitor (.clk(clk), .cs(cs), .clk0(u_macro.clk0));
bind hsu_sram_512x32 sram_clock_monitor u_clock_monitor (.clk(clk), .cs(cs), .clk0(u_macro.clk0));
bind garrya_hsu sram_clock_frames u_clock_frames (.clk_pix(clk_pix), .pix_in_vs(pix_in_vs), .pix_in_de(pix_in_de));
