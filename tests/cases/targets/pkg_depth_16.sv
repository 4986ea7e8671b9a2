// In-flight table depth as shipped
package pac_pkg;
  localparam int FWD_DEPTH_DEFAULT = 16;
endpackage
