# sha1 of the routed DEF of release 1.2's ECO revision on the base of run 34, with the ECO hold margin of run 36 (build/flow_eco/final/vettore_lb.def)
02fd249b5be55530b3172f7ef5fe7107a4d7177c
