// In-flight table depth beyond the accepted range
package pac_pkg;
  localparam int FWD_DEPTH_DEFAULT = 64;
endpackage
