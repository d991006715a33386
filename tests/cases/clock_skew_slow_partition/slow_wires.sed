# Ten times the wire resistance of the routed partition, for one copy only
s/^\*R_UNIT 1 OHM$/*R_UNIT 10 OHM/
