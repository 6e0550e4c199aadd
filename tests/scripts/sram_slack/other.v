module icefisher (tst_mode);
 input tst_mode;

 wire tst_mode_core;

 sg13g2_IOPadIn u_pad_tst_mode (.pad(tst_mode),
    .p2c(tst_mode_core));
endmodule
