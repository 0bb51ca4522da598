module vt_mix_bad (clock, enable, a, b, c, y);
 input clock;
 input enable;
 input a;
 input b;
 input c;
 output y;
 wire clock_root;
 wire gated;
 wire q;
 wire n1;
 wire n2;
 wire n3;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clock),
    .Y(clock_root));
 ICGx1_ASAP7_75t_SL gate (.CLK(clock_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 DFFHQNx1_ASAP7_75t_SL flop (.CLK(gated),
    .D(n3),
    .QN(q));
 NAND2xp5_ASAP7_75t_SL nand_slvt (.A(a),
    .B(b),
    .Y(n1));
 AOI33xp33_ASAP7_75t_R aoi (.A1(a),
    .A2(b),
    .A3(c),
    .B1(n1),
    .B2(q),
    .B3(a),
    .Y(n2));
 OAI333xp33_ASAP7_75t_L oai (.A1(a),
    .A2(b),
    .A3(c),
    .B1(n1),
    .B2(n2),
    .B3(q),
    .C1(a),
    .C2(b),
    .C3(c),
    .Y(n3));
 INVx1_ASAP7_75t_R inverter (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLERxp5_ASAP7_75t_R fill_0 ();
 DECAPx1_ASAP7_75t_R decap_0 ();
endmodule
