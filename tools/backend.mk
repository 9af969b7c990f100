# LAYOUT STAGES AFTER PLACEMENT
PNR_TIMED = /usr/bin/time -f 'wall %e s, peak %M kB' $(PNR_RUN)

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. It gets the port-skew limit.
export CTS_ARGS = -max_skew $(PORT_SKEW_LIMIT)

# ROUTER MESSAGES
ROUTE_OVERFLOW = grep -h 'GRT-9011\|GRT-0018'
ROUTE_VIOLATIONS = grep -h 'Number of violations'
