// Runs the io testbenches side by side in one simulation.
`timescale 1ps / 1ps

module tb_io;

  tb_rx u_rx ();
  tb_apb u_apb ();
  tb_core u_core ();

  initial begin
    wait (u_rx.passed && u_apb.passed && u_core.passed);
    $display("tb_io: PASS");
    $finish;
  end

endmodule
