# Signals of the start revision that the edits read or replace, as FILE SIGNAL
vettore_lb.sv armed_replaced
vlb_capture.sv abort
vlb_capture.sv capture_ends
