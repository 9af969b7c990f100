# LAYOUT STAGES AFTER PLACEMENT
PNR_TIMED = /usr/bin/time -f 'wall %e s, peak %M kB' $(PNR_RUN)

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. It gets the port-skew limit.
export CTS_ARGS = -max_skew $(PORT_SKEW_LIMIT)

# ROUTER MESSAGES
ROUTE_OVERFLOW = grep -h 'GRT-9011\|GRT-0018'
ROUTE_VIOLATIONS = grep -h 'Number of violations'

# HAND-OFF VIEWS
# The layout tool heads each view it writes with its own name and version. The rule that adds the
# project's note drops that line, so that no committed view names the tool.
VIEW_TOOL_LINE = generated-by: laypnr
