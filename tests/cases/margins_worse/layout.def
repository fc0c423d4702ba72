# Stand-in for the routed layout that the worse case's sign-off read
