# Buffers from the resizer join the rails before the placed database is saved.
global_connect
