// scan_en is held low, as in function
// A high scan_en opens every clock gate, so every queue entry would take the delayed reply. The
// registers of the netlist shift in that mode anyway.
module nlc_config_scan_off (
  input logic scan_en
);
  always_comb
    assume (!scan_en);
endmodule

bind nlc_config nlc_config_scan_off u_scan_off (.scan_en);
