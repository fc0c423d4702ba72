# Stand-in for the routed layout that the good case's sign-off read
