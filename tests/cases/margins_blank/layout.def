# Stand-in for the routed layout that the blank case's sign-off read
