# Routing of the test clock stage's edit, by the router's own commands

# Open the edit before the netlist changes
proc begin_edit {} {
    follow_edits
}

# Place the new cells, route the changed nets and return the router's violations
proc route_edit {} {
    set result [follow_edits -detailed]
    return [dict get $result violations]
}
