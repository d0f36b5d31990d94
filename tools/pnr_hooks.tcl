# Settings of the place-and-route tool for every slice stage
