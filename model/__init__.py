# Reference model of the loop-filter front end
