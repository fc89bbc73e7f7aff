// =============================================================================
// fault_path.sv
// Instance path match of the stuck-bit models
// =============================================================================

package fault_path_pkg;

  function automatic bit fault_path_contains(input string path, input string part);
    for (int at = 0; at + part.len() <= path.len(); at++) begin
      if (path.substr(at, at + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
