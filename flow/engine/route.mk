# GLOBAL ROUTE
# Repair on global-route parasitics (run e06) added 475 hold endpoints' buffers and then spent over
# 20 minutes in the incremental route without an end, so the route keeps the tree stage's repair and
# the remaining misses are left to the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
