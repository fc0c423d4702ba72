# Stand-in for the routed layout that the early case's sign-off read
