module sram_64x64 (din);
 input [1:0] din;

endmodule
module icefisher (tst_mode);
 input tst_mode;

 sram_64x64 \u_core.u_tmem_slice.u_sram  (.din({tst_mode, tst_mode}));
endmodule
