// ============================================================================
// wld_p1_distance_map.sv
// Neighborhood offsets of distance codes 1 to 120
// ============================================================================

// Offsets as listed in the WebP lossless bitstream specification, section
// 5.2.2 (distance mapping). The row offset is unsigned and the column offset
// is two's complement.
module wld_p1_distance_map (
  input  logic [6:0]        code,
  output logic [2:0]        row_offset,
  output logic signed [4:0] column_offset
);

  logic [7:0] offset;

  always_comb begin
    case (code)
      7'd1  : offset = {3'd1, 5'h00};
      7'd2  : offset = {3'd0, 5'h01};
      7'd3  : offset = {3'd1, 5'h01};
      7'd4  : offset = {3'd1, 5'h1F};
      7'd5  : offset = {3'd2, 5'h00};
      7'd6  : offset = {3'd0, 5'h02};
      7'd7  : offset = {3'd2, 5'h01};
      7'd8  : offset = {3'd2, 5'h1F};
      7'd9  : offset = {3'd1, 5'h02};
      7'd10 : offset = {3'd1, 5'h1E};
      7'd11 : offset = {3'd2, 5'h02};
      7'd12 : offset = {3'd2, 5'h1E};
      7'd13 : offset = {3'd3, 5'h00};
      7'd14 : offset = {3'd0, 5'h03};
      7'd15 : offset = {3'd3, 5'h01};
      7'd16 : offset = {3'd3, 5'h1F};
      7'd17 : offset = {3'd1, 5'h03};
      7'd18 : offset = {3'd1, 5'h1D};
      7'd19 : offset = {3'd3, 5'h02};
      7'd20 : offset = {3'd3, 5'h1E};
      7'd21 : offset = {3'd2, 5'h03};
      7'd22 : offset = {3'd2, 5'h1D};
      7'd23 : offset = {3'd4, 5'h00};
      7'd24 : offset = {3'd0, 5'h04};
      7'd25 : offset = {3'd4, 5'h01};
      7'd26 : offset = {3'd4, 5'h1F};
      7'd27 : offset = {3'd1, 5'h04};
      7'd28 : offset = {3'd1, 5'h1C};
      7'd29 : offset = {3'd3, 5'h03};
      7'd30 : offset = {3'd3, 5'h1D};
      7'd31 : offset = {3'd4, 5'h02};
      7'd32 : offset = {3'd4, 5'h1E};
      7'd33 : offset = {3'd2, 5'h04};
      7'd34 : offset = {3'd2, 5'h1C};
      7'd35 : offset = {3'd5, 5'h00};
      7'd36 : offset = {3'd4, 5'h03};
      7'd37 : offset = {3'd4, 5'h1D};
      7'd38 : offset = {3'd3, 5'h04};
      7'd39 : offset = {3'd3, 5'h1C};
      7'd40 : offset = {3'd0, 5'h05};
      7'd41 : offset = {3'd5, 5'h01};
      7'd42 : offset = {3'd5, 5'h1F};
      7'd43 : offset = {3'd1, 5'h05};
      7'd44 : offset = {3'd1, 5'h1B};
      7'd45 : offset = {3'd5, 5'h02};
      7'd46 : offset = {3'd5, 5'h1E};
      7'd47 : offset = {3'd2, 5'h05};
      7'd48 : offset = {3'd2, 5'h1B};
      7'd49 : offset = {3'd4, 5'h04};
      7'd50 : offset = {3'd4, 5'h1C};
      7'd51 : offset = {3'd5, 5'h03};
      7'd52 : offset = {3'd5, 5'h1D};
      7'd53 : offset = {3'd3, 5'h05};
      7'd54 : offset = {3'd3, 5'h1B};
      7'd55 : offset = {3'd6, 5'h00};
      7'd56 : offset = {3'd0, 5'h06};
      7'd57 : offset = {3'd6, 5'h01};
      7'd58 : offset = {3'd6, 5'h1F};
      7'd59 : offset = {3'd1, 5'h06};
      7'd60 : offset = {3'd1, 5'h1A};
      7'd61 : offset = {3'd6, 5'h02};
      7'd62 : offset = {3'd6, 5'h1E};
      7'd63 : offset = {3'd2, 5'h06};
      7'd64 : offset = {3'd2, 5'h1A};
      7'd65 : offset = {3'd5, 5'h04};
      7'd66 : offset = {3'd5, 5'h1C};
      7'd67 : offset = {3'd4, 5'h05};
      7'd68 : offset = {3'd4, 5'h1B};
      7'd69 : offset = {3'd6, 5'h03};
      7'd70 : offset = {3'd6, 5'h1D};
      7'd71 : offset = {3'd3, 5'h06};
      7'd72 : offset = {3'd3, 5'h1A};
      7'd73 : offset = {3'd7, 5'h00};
      7'd74 : offset = {3'd0, 5'h07};
      7'd75 : offset = {3'd7, 5'h01};
      7'd76 : offset = {3'd7, 5'h1F};
      7'd77 : offset = {3'd5, 5'h05};
      7'd78 : offset = {3'd5, 5'h1B};
      7'd79 : offset = {3'd1, 5'h07};
      7'd80 : offset = {3'd1, 5'h19};
      7'd81 : offset = {3'd6, 5'h04};
      7'd82 : offset = {3'd6, 5'h1C};
      7'd83 : offset = {3'd4, 5'h06};
      7'd84 : offset = {3'd4, 5'h1A};
      7'd85 : offset = {3'd7, 5'h02};
      7'd86 : offset = {3'd7, 5'h1E};
      7'd87 : offset = {3'd2, 5'h07};
      7'd88 : offset = {3'd2, 5'h19};
      7'd89 : offset = {3'd7, 5'h03};
      7'd90 : offset = {3'd7, 5'h1D};
      7'd91 : offset = {3'd3, 5'h07};
      7'd92 : offset = {3'd3, 5'h19};
      7'd93 : offset = {3'd6, 5'h05};
      7'd94 : offset = {3'd6, 5'h1B};
      7'd95 : offset = {3'd5, 5'h06};
      7'd96 : offset = {3'd5, 5'h1A};
      7'd97 : offset = {3'd0, 5'h08};
      7'd98 : offset = {3'd7, 5'h04};
      7'd99 : offset = {3'd7, 5'h1C};
      7'd100: offset = {3'd4, 5'h07};
      7'd101: offset = {3'd4, 5'h19};
      7'd102: offset = {3'd1, 5'h08};
      7'd103: offset = {3'd2, 5'h08};
      7'd104: offset = {3'd6, 5'h06};
      7'd105: offset = {3'd6, 5'h1A};
      7'd106: offset = {3'd3, 5'h08};
      7'd107: offset = {3'd7, 5'h05};
      7'd108: offset = {3'd7, 5'h1B};
      7'd109: offset = {3'd5, 5'h07};
      7'd110: offset = {3'd5, 5'h19};
      7'd111: offset = {3'd4, 5'h08};
      7'd112: offset = {3'd7, 5'h06};
      7'd113: offset = {3'd7, 5'h1A};
      7'd114: offset = {3'd6, 5'h07};
      7'd115: offset = {3'd6, 5'h19};
      7'd116: offset = {3'd5, 5'h08};
      7'd117: offset = {3'd7, 5'h07};
      7'd118: offset = {3'd7, 5'h19};
      7'd119: offset = {3'd6, 5'h08};
      7'd120: offset = {3'd7, 5'h08};
      default: offset = 8'd0;
    endcase
  end

  assign row_offset    = offset[7:5];
  assign column_offset = offset[4:0];

endmodule
