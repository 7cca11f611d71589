module warp_monitor (
  input logic clk,
  input logic rst_n,
  input logic pixel_valid,
  input logic pixel_ready,
  input logic pixel_row_last
);

  // a band runs from its first pixel take to the take marked row-last
  bit      open;
  int      bands;
  longint  pixels;
  longint  ready_cycles;
  longint  cycles;

  initial begin
    open = 1'b0;
    bands = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (open)
        $display("warp_monitor reset in band %0d after %0d pixels", bands, pixels);
      open = 1'b0;
    end else begin
      if (!open && pixel_valid && pixel_ready) begin
        open = 1'b1;
        pixels = 0;
        ready_cycles = 0;
        cycles = 0;
      end
      if (open) begin
        cycles++;
        if (pixel_ready)
          ready_cycles++;
        if (pixel_valid && pixel_ready) begin
          pixels++;
          if (pixel_row_last) begin
            $display("warp_monitor band %0d pixels %0d ready %0d cycles %0d", bands, pixels, ready_cycles, cycles);
            bands++;
            open = 1'b0;
          end
        end
      end
    end
  end

  final
    $display("warp_monitor end %0d bands%s", bands, open ? ", one unfinished" : "");

endmodule

bind warp warp_monitor u_warp_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .pixel_valid    (pixel_valid),
  .pixel_ready    (pixel_ready),
  .pixel_row_last (pixel_row_last)
);
