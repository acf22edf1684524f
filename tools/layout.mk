# the router's tree builder spends skew on timing unless a limit bounds it
FLOW_CTS_TOOL_ARGS ?= -max_skew 25
