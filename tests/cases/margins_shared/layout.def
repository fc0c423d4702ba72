# Stand-in for the routed layout that the shared case's sign-off read
