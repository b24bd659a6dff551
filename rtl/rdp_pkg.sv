// ============================================================================
// rdp_pkg.sv  Shared types and phasor table
// ============================================================================

package rdp_pkg;

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic              valid;
        logic              load;
        logic              first;
        logic              last;
        logic [2:0]        hypothesis;
        logic signed [9:0] cosine;
        logic signed [9:0] sine;
    } lane_control_t;

    // ------------------------------------------------------------------------
    // Phasor table
    // ------------------------------------------------------------------------

    // round(511 cos(pi k / 16)) for k = 0 to 31. The sine of k is the cosine
    // of k - 8 modulo 32.
    localparam logic signed [9:0] COSINE [32] = '{
         10'sd511,  10'sd501,  10'sd472,  10'sd425,  10'sd361,  10'sd284,  10'sd196,  10'sd100,
         10'sd0,   -10'sd100, -10'sd196, -10'sd284, -10'sd361, -10'sd425, -10'sd472, -10'sd501,
        -10'sd511, -10'sd501, -10'sd472, -10'sd425, -10'sd361, -10'sd284, -10'sd196, -10'sd100,
         10'sd0,    10'sd100,  10'sd196,  10'sd284,  10'sd361,  10'sd425,  10'sd472,  10'sd501
    };

endpackage
