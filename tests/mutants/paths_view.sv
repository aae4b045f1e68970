module paths_view
  import each_pkg::*;
(
  input  paths_t      paths,
  output logic [19:0] header_start
);

  assign header_start = paths.attempt.header_start;

endmodule
