# deliberate fault: pin core_rst_n moves one M5 track to the right
/^  PIN core_rst_n$/,/^  END core_rst_n$/s/RECT  122\.736 0 122\.76 0\.4 ;/RECT  122.88 0 122.904 0.4 ;/
