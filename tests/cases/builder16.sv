// Builder width of the 16-byte build, for the project's own runs of the testbench: a second
// top beside txp_tb that sets the block's width, since the bench itself overrides no parameter
module builder16;
  defparam txp_tb.dut.BUILDER_BYTES = 16;
endmodule
