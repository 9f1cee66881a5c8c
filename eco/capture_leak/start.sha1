# sha1 of the routed DEF of release 1.2's ECO revision on the base of run 34 (build/flow_eco/final/vettore_lb.def)
7ab0c95577092850d939ee572651ac2f29c6f018
