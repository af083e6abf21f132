# Pin access of every cell on a legalized database, in a session of its own.
# The router stops the whole session, from a worker thread that no catch
# reaches, on a cell pin without an access point (DRT-0073), so the repair
# stage asks here first and moves any such cell (eco.tcl).
read_db $::env(ACCESS_ODB)
pin_access
puts "pin access: complete"
