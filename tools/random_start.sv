module random_start_draw;
  always @(tb_sram64_reset.draw_state)
    $poppy_redraw;
endmodule

bind tb_sram64_reset random_start_draw u_random_start_draw ();
