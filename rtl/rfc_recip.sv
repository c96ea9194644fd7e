module rfc_recip (
  input  logic              clk,
  input  logic [48:0]       value,
  output logic [14:0]       recip,
  output logic signed [5:0] exponent
);

  logic [5:0] lead;
  logic [15:0] mantissa;
  logic [22:0] entry;
  logic [14:0] base;
  logic [7:0] slope;
  logic [9:0] delta;
  logic [17:0] step_product;
  logic [7:0] step;

  // leading one, at bit 23 or above
  always_comb begin
    lead = 6'd23;
    for (int bit_index = 24; bit_index < 49; bit_index++) begin
      if (value[bit_index]) begin
        lead = 6'(bit_index);
      end
    end
    mantissa = 16'(value >> (lead - 6'd16));
  end

  // segment table: value at the segment start and drop to the next start
  always_comb begin
    case (mantissa[15:10])
      6'd0: entry = {15'd16384, 8'd252};
      6'd1: entry = {15'd16132, 8'd244};
      6'd2: entry = {15'd15888, 8'd238};
      6'd3: entry = {15'd15650, 8'd230};
      6'd4: entry = {15'd15420, 8'd223};
      6'd5: entry = {15'd15197, 8'd217};
      6'd6: entry = {15'd14980, 8'd211};
      6'd7: entry = {15'd14769, 8'd205};
      6'd8: entry = {15'd14564, 8'd200};
      6'd9: entry = {15'd14364, 8'd194};
      6'd10: entry = {15'd14170, 8'd189};
      6'd11: entry = {15'd13981, 8'd184};
      6'd12: entry = {15'd13797, 8'd179};
      6'd13: entry = {15'd13618, 8'd175};
      6'd14: entry = {15'd13443, 8'd170};
      6'd15: entry = {15'd13273, 8'd166};
      6'd16: entry = {15'd13107, 8'd162};
      6'd17: entry = {15'd12945, 8'd157};
      6'd18: entry = {15'd12788, 8'd155};
      6'd19: entry = {15'd12633, 8'd150};
      6'd20: entry = {15'd12483, 8'd147};
      6'd21: entry = {15'd12336, 8'd143};
      6'd22: entry = {15'd12193, 8'd140};
      6'd23: entry = {15'd12053, 8'd137};
      6'd24: entry = {15'd11916, 8'd134};
      6'd25: entry = {15'd11782, 8'd131};
      6'd26: entry = {15'd11651, 8'd128};
      6'd27: entry = {15'd11523, 8'd125};
      6'd28: entry = {15'd11398, 8'd123};
      6'd29: entry = {15'd11275, 8'd120};
      6'd30: entry = {15'd11155, 8'd117};
      6'd31: entry = {15'd11038, 8'd115};
      6'd32: entry = {15'd10923, 8'd113};
      6'd33: entry = {15'd10810, 8'd110};
      6'd34: entry = {15'd10700, 8'd108};
      6'd35: entry = {15'd10592, 8'd106};
      6'd36: entry = {15'd10486, 8'd104};
      6'd37: entry = {15'd10382, 8'd102};
      6'd38: entry = {15'd10280, 8'd100};
      6'd39: entry = {15'd10180, 8'd98};
      6'd40: entry = {15'd10082, 8'd96};
      6'd41: entry = {15'd9986, 8'd94};
      6'd42: entry = {15'd9892, 8'd92};
      6'd43: entry = {15'd9800, 8'd91};
      6'd44: entry = {15'd9709, 8'd89};
      6'd45: entry = {15'd9620, 8'd87};
      6'd46: entry = {15'd9533, 8'd86};
      6'd47: entry = {15'd9447, 8'd85};
      6'd48: entry = {15'd9362, 8'd83};
      6'd49: entry = {15'd9279, 8'd81};
      6'd50: entry = {15'd9198, 8'd80};
      6'd51: entry = {15'd9118, 8'd79};
      6'd52: entry = {15'd9039, 8'd77};
      6'd53: entry = {15'd8962, 8'd76};
      6'd54: entry = {15'd8886, 8'd74};
      6'd55: entry = {15'd8812, 8'd74};
      6'd56: entry = {15'd8738, 8'd72};
      6'd57: entry = {15'd8666, 8'd71};
      6'd58: entry = {15'd8595, 8'd70};
      6'd59: entry = {15'd8525, 8'd69};
      6'd60: entry = {15'd8456, 8'd67};
      6'd61: entry = {15'd8389, 8'd67};
      6'd62: entry = {15'd8322, 8'd65};
      6'd63: entry = {15'd8257, 8'd65};
    endcase
  end

  always_ff @(posedge clk) begin
    base <= entry[22:8];
    slope <= entry[7:0];
    delta <= mantissa[9:0];
    exponent <= $signed(lead - 6'd24);
  end

  // Linear interpolation within the segment. The result leaves unregistered, because the
  // multiplier operand registers of the engine take it at the end of the same cycle.
  assign step_product = slope * delta;
  assign step = 8'((step_product + 18'd512) >> 10);
  assign recip = base - 15'(step);

endmodule
