# SUPPLY CONNECTIONS
# Cells added by repair join no supply until the rules run again.
global_connect
