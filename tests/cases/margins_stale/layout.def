# Stand-in for a layout routed again after the stale case's sign-off
