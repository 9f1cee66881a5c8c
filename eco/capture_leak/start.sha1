# sha1 of release 1.2's routed DEF of the ECO revision (build/flow_eco/final/vettore_lb.def of run 28, commit c3abe49)
c164aa6d29f5f4c9ec7046e349cd3a387dc9ad1b
