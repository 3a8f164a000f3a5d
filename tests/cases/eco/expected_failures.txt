banned_netlist
banned_database
macros
