s/(beat || complete\[source\])/(beat || 1'b1)/
