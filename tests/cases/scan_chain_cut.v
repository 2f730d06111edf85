// fails: scan_out[3] follows no scan input
// Chain 3 is cut at its second flop, whose scan input is tied low.
module gcu_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;
 wire chain3_q0;
 wire chain3_q1;

 SDFHx1_ASAP7_75t_R \chain0_stage0  (.CLK(clk),
    .QN(chain0_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_stage1  (.CLK(clk),
    .QN(chain0_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_R \chain1_stage0  (.CLK(clk),
    .QN(chain1_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_stage1  (.CLK(clk),
    .QN(chain1_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R \chain2_stage0  (.CLK(clk),
    .QN(chain2_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_stage1  (.CLK(clk),
    .QN(chain2_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_R \chain3_stage0  (.CLK(clk),
    .QN(chain3_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_stage1  (.CLK(clk),
    .QN(chain3_q1),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0));

 assign scan_out[0] = chain0_q1;
 assign scan_out[1] = chain1_q1;
 assign scan_out[2] = chain2_q1;
 assign scan_out[3] = chain3_q1;
endmodule
