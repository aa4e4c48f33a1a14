// Port trace of csc_top for the page windows; page_windows.py keeps the trace to the top's ports
module page_trace;

  initial begin
    string path;
    if ($value$plusargs("page_trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule

bind csc_tb page_trace u_page_trace ();
