// Scan reset bypass

module bgs_reset_mux (
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic sync_rst_n,
  output logic reset
);

  // The select and both resets meet in one kept cell, so that the port reset reaches no other
  // logic and a constant scan_mode cuts its path.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AOI22x1_ASAP7_75t_R u_mux (
    .A1 (scan_mode),
    .A2 (port_rst_n),
    .B1 (functional_mode),
    .B2 (sync_rst_n),
    .Y  (reset)
  );

endmodule
