// Pattern bus from the engines to the channels and advance back to the engines

module hte_pattern_steer (
  input  logic [1:0][303:0] engine_word,
  input  logic [3:0]        channel_engine,
  output logic [3:0][303:0] channel_pattern,
  input  logic [3:0]        channel_advance,
  input  logic [1:0][3:0]   engine_channels,
  output logic [1:0]        engine_advance
);

  // Both directions are single-cycle paths across the strip, so each keeps
  // to one select level. The selects are registers in the sequencer.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign channel_pattern[channel] = channel_engine[channel] ? engine_word[1] : engine_word[0];
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    assign engine_advance[engine] = |(channel_advance & engine_channels[engine]);
  end

endmodule
