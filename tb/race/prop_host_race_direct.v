// Reset cut for the failing runs: the hclk logic of both copies takes ahb_hresetn straight from the pin.
module prop_host_race_direct;

  initial begin
    if ($test$plusargs("direct_hresetn")) begin
      force prop_host_race_tb.u_host.hresetn_hclk = prop_host_race_tb.ahb_hresetn;
      force prop_host_race_tb.u_shadow.hresetn_hclk = prop_host_race_tb.shadow_hresetn;
    end
  end

endmodule
