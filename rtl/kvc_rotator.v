// Complex rotator

module kvc_rotator (
    input  wire        stage1_clk,
    input  wire        stage2_clk,
    input  wire [15:0] key_pair,
    input  wire [15:0] cosine,
    input  wire [15:0] sine,
    output wire [31:0] result
);

    // Stage 1: decode, multiply, order the two products of each sum

    wire [1:0] key_sign;
    wire [1:0] key_nan;
    wire [1:0] key_zero;
    wire [3:0] key_significand [0:1];
    wire [4:0] key_exponent [0:1];

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : keys
            wire [3:0] exponent_field = key_pair[8 * k + 6:8 * k + 3];
            wire [2:0] mantissa = key_pair[8 * k + 2:8 * k];
            wire       normal = (exponent_field != 4'd0);

            assign key_sign[k] = key_pair[8 * k + 7];
            assign key_nan[k] = (exponent_field == 4'd15) & (mantissa == 3'd7);
            assign key_zero[k] = ~normal & (mantissa == 3'd0);

            // Normalise subnormal keys; the exponent carries an offset of 2
            assign key_significand[k] = normal      ? {1'b1, mantissa} :
                                        mantissa[2] ? {mantissa, 1'b0} :
                                        mantissa[1] ? {mantissa[1:0], 2'b00} :
                                                      {mantissa[0], 3'b000};
            assign key_exponent[k] = normal      ? {1'b0, exponent_field} + 5'd2 :
                                     mantissa[2] ? 5'd2 :
                                     mantissa[1] ? 5'd1 :
                                                   5'd0;
        end
    endgenerate

    wire cosine_special = (cosine[14:7] == 8'hFF);
    wire sine_special = (sine[14:7] == 8'hFF);
    wire nan = key_nan[0] | key_nan[1] | cosine_special | sine_special;

    reg        nan_q;
    reg [11:0] big_significand_q [0:1];
    reg [11:0] small_significand_q [0:1];
    reg [8:0]  big_exponent_q [0:1];
    reg [3:0]  shift_q [0:1];
    reg [1:0]  big_sign_q;
    reg [1:0]  small_sign_q;

    always @(posedge stage1_clk) begin
        nan_q <= nan;
    end

    // Sum 0 is k0*c - k1*s, sum 1 is k0*s + k1*c
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : sums
            wire [15:0] coef_a = (s == 0) ? cosine : sine;
            wire [15:0] coef_b = (s == 0) ? sine : cosine;
            wire        subtract_b = (s == 0);

            // Flush subnormal coefficients to zero
            wire        coef_a_zero = (coef_a[14:7] == 8'd0);
            wire        coef_b_zero = (coef_b[14:7] == 8'd0);
            wire [7:0]  coef_a_significand = coef_a_zero ? 8'd0 : {1'b1, coef_a[6:0]};
            wire [7:0]  coef_b_significand = coef_b_zero ? 8'd0 : {1'b1, coef_b[6:0]};

            wire [11:0] product_a = key_significand[0] * coef_a_significand;
            wire [11:0] product_b = key_significand[1] * coef_b_significand;
            wire [8:0]  exponent_a = {4'd0, key_exponent[0]} + {1'b0, coef_a[14:7]};
            wire [8:0]  exponent_b = {4'd0, key_exponent[1]} + {1'b0, coef_b[14:7]};
            wire        zero_a = key_zero[0] | coef_a_zero;
            wire        zero_b = key_zero[1] | coef_b_zero;
            wire        sign_a = key_sign[0] ^ coef_a[15];
            wire        sign_b = key_sign[1] ^ coef_b[15] ^ subtract_b;

            // Put the product with the larger exponent first; a zero product goes last
            wire [9:0]  distance_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
            wire [9:0]  distance_ba = {1'b0, exponent_b} - {1'b0, exponent_a};
            wire        swap = zero_a | (~zero_b & distance_ab[9]);
            wire [9:0]  distance = swap ? distance_ba : distance_ab;
            wire        far = zero_a | zero_b | (distance[9:4] != 6'd0);

            always @(posedge stage1_clk) begin
                big_significand_q[s] <= swap ? product_b : product_a;
                small_significand_q[s] <= swap ? product_a : product_b;
                big_exponent_q[s] <= swap ? exponent_b : exponent_a;
                big_sign_q[s] <= swap ? sign_b : sign_a;
                small_sign_q[s] <= swap ? sign_a : sign_b;
                shift_q[s] <= far ? 4'd15 : distance[3:0];
            end
        end
    endgenerate

    // Stage 2: align and add

    reg        nan_qq;
    reg [15:0] magnitude_q [0:1];
    reg [8:0]  exponent_q [0:1];
    reg [1:0]  sign_q;

    always @(posedge stage2_clk) begin
        nan_qq <= nan_q;
    end

    generate
        for (s = 0; s < 2; s = s + 1) begin : aligns
            // Keep three bits below the larger product and fold the rest into a sticky bit
            wire [15:0] big_window = {1'b0, big_significand_q[s], 3'b000};
            wire [29:0] small_shifted = {small_significand_q[s], 18'd0} >> shift_q[s];
            wire        sticky = (small_shifted[14:0] != 15'd0);
            wire [15:0] small_window = {1'b0, small_shifted[29:16], small_shifted[15] | sticky};

            wire        subtract = big_sign_q[s] ^ small_sign_q[s];
            wire [15:0] sum = big_window + small_window;
            wire [16:0] difference = {1'b0, big_window} - {1'b0, small_window};
            wire [15:0] reverse = small_window - big_window;
            wire        negative = subtract & difference[16];

            always @(posedge stage2_clk) begin
                magnitude_q[s] <= ~subtract ? sum : negative ? reverse : difference[15:0];
                sign_q[s] <= negative ? small_sign_q[s] : big_sign_q[s];
                exponent_q[s] <= big_exponent_q[s];
            end
        end
    endgenerate

    // Stage 3: normalise and round to BF16

    function [4:0] leading_zeros;
        input [15:0] value;
        integer i;
        begin
            leading_zeros = 5'd16;
            for (i = 0; i < 16; i = i + 1) begin
                if (value[i]) begin
                    leading_zeros = 5'd15 - i[4:0];
                end
            end
        end
    endfunction

    generate
        for (s = 0; s < 2; s = s + 1) begin : rounds
            wire [4:0]  shift = leading_zeros(magnitude_q[s]);
            wire [15:0] normalized = magnitude_q[s] << shift;
            wire        round = normalized[7];
            wire        sticky = (normalized[6:0] != 7'd0);
            wire        increment = round & (sticky | normalized[8]);
            wire [8:0]  rounded = {1'b0, normalized[15:8]} + {8'd0, increment};

            // Bias the exponent; the offset 7 comes from the product and window scaling
            wire [10:0] exponent = {2'b00, exponent_q[s]} - 11'd7 - {6'd0, shift} + {10'd0, rounded[8]};
            wire        underflow = exponent[10] | (exponent == 11'd0);
            wire        overflow = ~exponent[10] & (exponent[9:0] >= 10'd255);

            assign result[16 * s + 15:16 * s] = nan_qq                    ? 16'h7FC0 :
                                                (magnitude_q[s] == 16'd0) ? 16'h0000 :
                                                underflow                 ? {sign_q[s], 15'h0000} :
                                                overflow                  ? {sign_q[s], 15'h7F80} :
                                                                            {sign_q[s], exponent[7:0], rounded[6:0]};
        end
    endgenerate

endmodule
