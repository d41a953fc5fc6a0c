# ============================================================================
# async_clear.lpf  Pins and clocks of the asynchronous clear design
# ============================================================================
LOCATE COMP "clk_a"   SITE "P3";
LOCATE COMP "clk_b"   SITE "W25";
LOCATE COMP "reset_n" SITE "P4";
LOCATE COMP "run"     SITE "N1";
LOCATE COMP "d"       SITE "J1";
LOCATE COMP "q"       SITE "C25";
FREQUENCY PORT "clk_a" 100 MHz;
FREQUENCY PORT "clk_b" 67.5 MHz;
