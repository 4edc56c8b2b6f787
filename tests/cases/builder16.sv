// Builder width of the 16-byte build

module builder16;

  // Set the width from beside the bench, which overrides no parameter
  defparam txp_tb.dut.BUILDER_BYTES = 16;

endmodule
