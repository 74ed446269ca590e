// Ends the workload run at 20 us, long before the testbench can pass
module bank_occupancy_cut_short;
  initial begin
    #20000;
    $finish;
  end
endmodule

bind orf_tb bank_occupancy_cut_short u_cut_short ();
