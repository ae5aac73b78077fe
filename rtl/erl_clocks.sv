// Clock gates

module erl_clocks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       mbist_en,
  input  logic       en_corr,
  input  logic       en_solver,
  input  logic       en_misc,
  input  logic       en_resp,
  output logic [3:0] clk_corr,
  output logic       clk_solver,
  output logic       clk_misc,
  output logic       clk_resp
);

  // Gate each partition separately
  for (genvar p = 0; p < 4; p++) begin : g_corr
    erl_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (en_corr),
      .force_on  (mbist_en),
      .test_mode (test_mode),
      .gclk      (clk_corr[p])
    );
  end

  // Gate the solver
  erl_clock_gate u_solver_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (en_solver),
    .force_on  (mbist_en),
    .test_mode (test_mode),
    .gclk      (clk_solver)
  );

  // Gate the rest of the core logic
  erl_clock_gate u_misc_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (en_misc),
    .force_on  (mbist_en),
    .test_mode (test_mode),
    .gclk      (clk_misc)
  );

  // Gate the response memory
  erl_clock_gate u_resp_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (en_resp),
    .force_on  (mbist_en),
    .test_mode (test_mode),
    .gclk      (clk_resp)
  );

endmodule
