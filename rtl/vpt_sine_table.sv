// Sine and cosine of a 7-bit phase, amplitude 63.
module vpt_sine_table (
  input  logic [6:0]        phase,
  output logic signed [6:0] sine,
  output logic signed [6:0] cosine
);

  logic [1:0] quadrant;
  logic [4:0] index;
  logic [5:0] rising;
  logic [5:0] falling;
  logic [5:0] sine_magnitude;
  logic [5:0] cosine_magnitude;

  assign quadrant = phase[6:5];
  assign index = phase[4:0];

  function automatic logic [5:0] quarter_wave(input logic [4:0] i);
    case (i)
      5'd0: quarter_wave = 6'd2;
      5'd1: quarter_wave = 6'd5;
      5'd2: quarter_wave = 6'd8;
      5'd3: quarter_wave = 6'd11;
      5'd4: quarter_wave = 6'd14;
      5'd5: quarter_wave = 6'd17;
      5'd6: quarter_wave = 6'd20;
      5'd7: quarter_wave = 6'd23;
      5'd8: quarter_wave = 6'd26;
      5'd9: quarter_wave = 6'd28;
      5'd10: quarter_wave = 6'd31;
      5'd11: quarter_wave = 6'd34;
      5'd12: quarter_wave = 6'd36;
      5'd13: quarter_wave = 6'd39;
      5'd14: quarter_wave = 6'd41;
      5'd15: quarter_wave = 6'd43;
      5'd16: quarter_wave = 6'd46;
      5'd17: quarter_wave = 6'd48;
      5'd18: quarter_wave = 6'd50;
      5'd19: quarter_wave = 6'd52;
      5'd20: quarter_wave = 6'd53;
      5'd21: quarter_wave = 6'd55;
      5'd22: quarter_wave = 6'd56;
      5'd23: quarter_wave = 6'd58;
      5'd24: quarter_wave = 6'd59;
      5'd25: quarter_wave = 6'd60;
      5'd26: quarter_wave = 6'd61;
      5'd27: quarter_wave = 6'd61;
      5'd28: quarter_wave = 6'd62;
      5'd29: quarter_wave = 6'd63;
      5'd30: quarter_wave = 6'd63;
      default: quarter_wave = 6'd63;
    endcase
  endfunction

  // Quarter-wave lookups
  assign rising = quarter_wave(index);
  assign falling = quarter_wave(~index);

  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;

  // Quadrant signs
  assign sine = quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude})
                                              : $signed({1'b0, cosine_magnitude});

endmodule
