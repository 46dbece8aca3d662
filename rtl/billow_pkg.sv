// Billow-RFC build constants

package billow_pkg;

  // Noise table entries per Bayer plane, 16 to 64; both levels take it from here
  localparam int NOISE_SEGMENTS = 64;

endpackage
