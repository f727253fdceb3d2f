// AHB-Lite slave response rules of issime_fce
module fce_ahb_checker (
  input  logic clk,
  input  logic enable,
  input  logic hreadyout,
  input  logic hresp,
  output int   errors
);

  logic error_started = 0;

  initial errors = 0;

  // ERROR takes two cycles: hresp high with hreadyout low, then both high
  always @(posedge clk) begin
    if (enable) begin
      assert (!$isunknown(hreadyout) && !$isunknown(hresp))
      else begin
        errors++;
        $display("%0.3f ns: AHB: unknown hreadyout or hresp", $realtime);
      end

      if (error_started) begin
        assert (hresp && hreadyout)
        else begin
          errors++;
          $display("%0.3f ns: AHB: ERROR response without its second cycle (hreadyout %b, hresp %b)",
                   $realtime, hreadyout, hresp);
        end
      end else begin
        assert (!(hresp && hreadyout))
        else begin
          errors++;
          $display("%0.3f ns: AHB: ERROR response without its first cycle", $realtime);
        end
      end
    end

    error_started = enable && hresp && !hreadyout;
  end

endmodule
