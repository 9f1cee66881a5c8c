# sha1 of the routed DEF of release 1.2's ECO revision on the base laid out with the capture mend (build/flow_eco/final/vettore_lb.def)
265d237ea5b2492fecd48ae2cc9d68a2a6d02b85
