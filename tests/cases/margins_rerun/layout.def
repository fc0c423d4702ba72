# Stand-in for the routed layout that the rerun case's sign-off read
