# sha1 of the routed DEF of release 1.2's ECO revision on the base laid out with the capture mend (build/flow_eco/final/vettore_lb.def)
c4addb59190e6e9d7d9665309055371308274ddb
