// Nominal core_clk and fab_clk of the benches of gbs_top, in picoseconds

  // The periods are coprime, so the phase pattern of the two clocks repeats
  // exactly every CLOCK_PATTERN.
  localparam longint CORE_PERIOD = 869;
  localparam longint CORE_HIGH = 434;
  localparam longint CORE_FIRST = 435;
  localparam longint FAB_PERIOD = 1333;
  localparam longint FAB_HIGH = 666;
  localparam longint FAB_FIRST = 877;
  localparam longint CLOCK_PATTERN = CORE_PERIOD * FAB_PERIOD;

  logic core_clk;
  logic fab_clk;

  initial begin
    core_clk = 1'b0;
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_FIRST);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HIGH);
      fab_clk = 1'b0;
      #(FAB_PERIOD - FAB_HIGH);
    end
  end
