module irc_reciprocal_seed (
  input  logic       clk,
  input  logic [5:0] index,
  output logic [9:0] seed
);

  always_ff @(posedge clk) begin
    case (index)
      6'd0: seed <= 10'd1016;
      6'd1: seed <= 10'd1001;
      6'd2: seed <= 10'd986;
      6'd3: seed <= 10'd971;
      6'd4: seed <= 10'd957;
      6'd5: seed <= 10'd943;
      6'd6: seed <= 10'd930;
      6'd7: seed <= 10'd917;
      6'd8: seed <= 10'd904;
      6'd9: seed <= 10'd892;
      6'd10: seed <= 10'd880;
      6'd11: seed <= 10'd868;
      6'd12: seed <= 10'd857;
      6'd13: seed <= 10'd846;
      6'd14: seed <= 10'd835;
      6'd15: seed <= 10'd824;
      6'd16: seed <= 10'd814;
      6'd17: seed <= 10'd804;
      6'd18: seed <= 10'd794;
      6'd19: seed <= 10'd785;
      6'd20: seed <= 10'd776;
      6'd21: seed <= 10'd767;
      6'd22: seed <= 10'd758;
      6'd23: seed <= 10'd749;
      6'd24: seed <= 10'd741;
      6'd25: seed <= 10'd732;
      6'd26: seed <= 10'd724;
      6'd27: seed <= 10'd716;
      6'd28: seed <= 10'd708;
      6'd29: seed <= 10'd701;
      6'd30: seed <= 10'd694;
      6'd31: seed <= 10'd686;
      6'd32: seed <= 10'd679;
      6'd33: seed <= 10'd672;
      6'd34: seed <= 10'd665;
      6'd35: seed <= 10'd659;
      6'd36: seed <= 10'd652;
      6'd37: seed <= 10'd646;
      6'd38: seed <= 10'd639;
      6'd39: seed <= 10'd633;
      6'd40: seed <= 10'd627;
      6'd41: seed <= 10'd621;
      6'd42: seed <= 10'd615;
      6'd43: seed <= 10'd610;
      6'd44: seed <= 10'd604;
      6'd45: seed <= 10'd599;
      6'd46: seed <= 10'd593;
      6'd47: seed <= 10'd588;
      6'd48: seed <= 10'd583;
      6'd49: seed <= 10'd577;
      6'd50: seed <= 10'd572;
      6'd51: seed <= 10'd567;
      6'd52: seed <= 10'd563;
      6'd53: seed <= 10'd558;
      6'd54: seed <= 10'd553;
      6'd55: seed <= 10'd548;
      6'd56: seed <= 10'd544;
      6'd57: seed <= 10'd539;
      6'd58: seed <= 10'd535;
      6'd59: seed <= 10'd531;
      6'd60: seed <= 10'd526;
      6'd61: seed <= 10'd522;
      6'd62: seed <= 10'd518;
      6'd63: seed <= 10'd514;
    endcase
  end

endmodule
