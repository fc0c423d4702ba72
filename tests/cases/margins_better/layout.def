# Stand-in for the routed layout that the better case's sign-off read
