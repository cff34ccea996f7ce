package frieze_settings_pkg;

  // counter width w, 7 to 10; the top and the hardened array are both built at this value
  localparam int COUNT_WIDTH = 7;

endpackage
